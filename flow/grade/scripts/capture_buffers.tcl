# CAPTURE PATH BUFFERS
# Timing-driven placement buffers the long DOUT wires it sees before the capture
# rows are moved, and those buffers and inverters stay where the wires were, up
# to 800 um from the macro. Each gate that sits alone on a DOUT net, or behind
# another such, is moved beside its pin with the capture row, up to the capture
# flop. This includes the enable gate: a buffer that placement puts between it
# and the flop's input gate leaves it beyond the capture row's two levels.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set offset [expr {round(22.0 * $dbu)}]
set moved 0

foreach macro [$block getInsts] {
  if {![string match "RM_IHPSG13_*" [[$macro getMaster] getName]]} {
    continue
  }
  set box [$macro getBBox]
  foreach pin [$macro getITerms] {
    if {![string match "A_DOUT*" [[$pin getMTerm] getName]]} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # Follow single-load gates from the pin
    for {set depth 0} {$depth < 8} {incr depth} {
      set loads {}
      foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
          lappend loads $term
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set cell [[lindex $loads 0] getInst]
      if {[[$cell getMaster] isSequential] || [string match "RM_IHPSG13_*" [[$cell getMaster] getName]]} {
        break
      }
      set width [[$cell getMaster] getWidth]
      set height [[$cell getMaster] getHeight]
      if {abs($y - [$box yMin]) < 1000} {
        $cell setLocation $x [expr {[$box yMin] - $offset - $height}]
      } elseif {abs($y - [$box yMax]) < 1000} {
        $cell setLocation $x [expr {[$box yMax] + $offset}]
      } elseif {abs($x - [$box xMin]) < 1000} {
        $cell setLocation [expr {[$box xMin] - $offset - $width}] $y
      } else {
        $cell setLocation [expr {[$box xMax] + $offset}] $y
      }
      $cell setPlacementStatus PLACED
      incr moved
      set net "NULL"
      foreach term [$cell getITerms] {
        if {[$term isOutputSignal]} {
          set net [$term getNet]
        }
      }
      if {$net eq "NULL"} {
        break
      }
    }
  }
}
puts "Capture path buffers: $moved moved beside their DOUT pins"
