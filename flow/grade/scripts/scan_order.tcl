# SCAN ORDER IN ROWS
# Sourced after release 1.0's post-placement steps, which stitch each chain in
# 60 um upright strips. A strip that runs over a macro column links a flop on
# one side of a macro to one on the other, and that link has to go round the
# macro's end, since the SRAMs block Metal2 and Metal4, the upright layers.
# In run 99's global placement 143 links did so, through the channel mouths
# and round the west column's northeast corner, where the global route
# overflowed. Here each chain keeps its flops, its group and its ports, and is
# stitched again in 60 um rows, north first, west to east and back, so that
# consecutive flops stand side by side and a link that passes a macro runs
# across it on Metal5 or past its end (2 links left round one in run 99).
# The chain file is written again in the new order.
source [file join $::env(FLOW_DIR) scripts scan_common.tcl]

namespace eval ::kiowa_scan_order {
  variable row_um 60.0
}

proc ::kiowa_scan_order::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Links whose two L-shaped routes both run upright through a macro
proc ::kiowa_scan_order::round_links {chains macros} {
  set count 0
  foreach insts $chains {
    for {set index 1} {$index < [llength $insts]} {incr index} {
      lassign [centre [lindex $insts [expr {$index - 1}]]] xa ya
      lassign [centre [lindex $insts $index]] xb yb
      set lo [expr {min($ya, $yb)}]
      set hi [expr {max($ya, $yb)}]
      set blocked 0
      foreach x [list $xa $xb] {
        foreach box $macros {
          lassign $box x0 y0 x1 y1
          if {$x > $x0 && $x < $x1 && $lo < $y1 && $hi > $y0} {
            incr blocked
            break
          }
        }
      }
      if {$blocked == 2} {
        incr count
      }
    }
  }
  return $count
}

proc ::kiowa_scan_order::run {root_of} {
  variable row_um
  set block [ord::get_db_block]
  set row [kiowa_um $row_um]
  if {[info procs ::first_stage] eq ""} {
    error "scan order: release 1.0's chain step did not run (no first_stage procedure)"
  }

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # CHAINS AS STITCHED
  set path [file join $::env(RESULTS_DIR) scan_chains.txt]
  set file [open $path]
  set headers {}
  set chains {}
  foreach line [split [read $file] \n] {
    if {[string match "chain *" $line]} {
      lappend headers $line
      lappend chains {}
    } elseif {[string trim $line] ne ""} {
      set inst [$block findInst [string trim $line]]
      if {$inst eq "NULL"} {
        error "scan order: no instance [string trim $line] in the chain file"
      }
      lset chains end [concat [lindex $chains end] [list $inst]]
    }
  }
  close $file
  if {[llength $chains] != $::kiowa_groups * $::kiowa_chains_per_group} {
    error "scan order: [llength $chains] chains in $path"
  }
  set before [round_links $chains $macros]

  set ordered_chains {}
  foreach header $headers insts $chains {
    if {![regexp {^chain (\d+) group (\d+) length (\d+) } $header -> chain group length] || $length != [llength $insts]} {
      error "scan order: unreadable chain header '$header'"
    }
    # NEW ORDER: rows from the north, alternating direction
    set y0 [lindex [centre [lindex $insts 0]] 1]
    foreach inst $insts {
      set y0 [expr {min($y0, [lindex [centre $inst] 1])}]
    }
    set items {}
    foreach inst $insts {
      lassign [centre $inst] x y
      set band [expr {($y - $y0) / $row}]
      lappend items [list $band [expr {$band % 2 ? $x : -$x}] $inst]
    }
    set items [lsort -integer -index 1 $items]
    set items [lsort -integer -decreasing -index 0 $items]
    set order {}
    foreach item $items {
      lappend order [lindex $item 2]
    }
    # As in release 1.0, no chain ends on a synchronizer's first stage
    for {set end_index [expr {[llength $order] - 1}]} {$end_index >= 0} {incr end_index -1} {
      if {![::first_stage [lindex $order $end_index] $root_of]} {
        break
      }
    }
    if {$end_index < 0} {
      error "scan order: chain $chain holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $end_index $end_index] [list [lindex $order $end_index]]]

    # STITCH AGAIN: the scan-in net as before, each SCD on the previous Q, the
    # scan-out buffer (or port) on the last Q
    set in_net [[[lindex $insts 0] findITerm SCD] getNet]
    set out_net [[[lindex $insts end] findITerm Q] getNet]
    set out_buffer [$block findInst "scan_out_${chain}_buffer"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$out_buffer ne "NULL"} {
      set out_pin [$out_buffer findITerm A]
      if {[$out_pin getNet] ne $out_net} {
        error "scan order: scan_out_${chain}_buffer is not on the last flop of chain $chain"
      }
    } elseif {[$out_port getNet] ne $out_net} {
      error "scan order: scan_out\[$chain\] is not on the last flop of chain $chain"
    }
    set previous $in_net
    foreach inst $order {
      set pin [$inst findITerm SCD]
      $pin disconnect
      $pin connect $previous
      set previous [[$inst findITerm Q] getNet]
      if {$previous eq "NULL"} {
        error "scan order: [$inst getName] has no Q net"
      }
    }
    if {$out_buffer ne "NULL"} {
      # The port buffers are dont_touch against buffer removal: lifted for the move only
      $out_buffer setDoNotTouch 0
      $out_pin disconnect
      $out_pin connect $previous
      $out_buffer setDoNotTouch 1
    } else {
      $out_port disconnect
      $out_port connect $previous
    }
    lappend ordered_chains $order
  }
  set after [round_links $ordered_chains $macros]

  # CHAIN FILE
  set file [open $path w]
  foreach header $headers order $ordered_chains {
    puts $file $header
    foreach inst $order {
      puts $file "  [$inst getName]"
    }
  }
  close $file
  puts "Scan order: [llength $ordered_chains] chains stitched again in [format %.0f $row_um] um rows;\
    links round a macro's end: $before before, $after after"
}

if {![info exists root_of]} {
  error "scan order: release 1.0's chain step left no clock roots"
}
::kiowa_scan_order::run $root_of
