# RETURN REGISTER ECO
# A flow run on the grade's routed database, ahead of the timing rounds.
# Release 1.0 sets each return flop level with its pin before the legalizer
# runs, but a later stage can still move one: in run 99 the tree stage took
# return_data[60] 60 um down the notch edge, to 68.49 um from its pin against
# the floorplan target of 60 um (scripts/check_floorplan.py). Each return flop
# farther than the target from its pin is set level with it again and
# legalized with every other cell locked, and only the moved flops' nets are
# routed again. The timing rounds that follow repair what the move changed.
source [file join $::env(FLOW_DIR) scripts outline.tcl]

# Floorplan target, centre of the flop to centre of its pin, across plus up
set reach_um 60.0

set_thread_count [expr {min($::env(NUM_CORES), 8)}]
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu [kiowa_dbu]
lassign [kiowa_notch] notch_x0 notch_y0

proc pin_centre {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reach {inst bterm} {
  set box [$inst getBBox]
  lassign [pin_centre $bterm] px py
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
  return [expr {$distance / double([kiowa_dbu])}]
}

# RETURN FLOPS
set flops {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^u_recon\.(return_valid|return_data\[\d+\])} $name -> port] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "return ECO: no port $port for the return flop $name"
  }
  lappend flops [list $inst $bterm]
}
if {[llength $flops] != 65} {
  error "return ECO: expected 65 return flops, found [llength $flops]"
}
set far {}
set worst 0.0
foreach item $flops {
  lassign $item inst bterm
  set distance [reach $inst $bterm]
  set worst [expr {max($worst, $distance)}]
  if {$distance > $reach_um} {
    lappend far $item
    puts [format "Return ECO: %s stands %.2f um from its pin" [$inst getName] $distance]
  }
}
puts [format "Return ECO: %d of 65 flops beyond %.0f um, worst %.2f um" [llength $far] $reach_um $worst]

if {$far ne {}} {
  remove_fillers
  global_route -start_incremental

  # Level with the pin, as release 1.0 sets them, then legalized alone
  set moving {}
  foreach item $far {
    dict set moving [[lindex $item 0] getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach item $far {
    lassign $item inst bterm
    lassign [pin_centre $bterm] px py
    set x [expr {round(($notch_x0 - 20) * $dbu) - [[$inst getMaster] getWidth]}]
    set y [expr {$py - [[$inst getMaster] getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach item $far {
    lassign $item inst bterm
    set distance [reach $inst $bterm]
    puts [format "Return ECO: %s now %.2f um from its pin" [$inst getName] $distance]
    if {$distance > $reach_um} {
      error [format "return ECO: %s still %.2f um from its pin" [$inst getName] $distance]
    }
  }

  # Only the moved flops' nets lose their wires
  set changed {}
  foreach item $far {
    lassign $item inst bterm
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [lsearch -exact $changed $net] >= 0} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend changed $net
    }
  }
  puts "Return ECO: [llength $far] flops moved, [llength $changed] nets routed again"
  global_route -end_incremental
  file mkdir $::env(ECO_WORK)
  detailed_route -output_drc $::env(ECO_WORK)/return.drc.rpt -droute_end_iter 64 -verbose 1

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
write_db $::env(ECO_OUTPUT)
