source [file join [file dirname [info script]] outline.tcl]

lassign [kiowa_die] die_x0 die_y0 die_x1 die_y1
lassign [kiowa_notch] notch_x0 notch_y0 notch_x1 notch_y1
set block [ord::get_db_block]

proc port_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
        lappend found $name
      }
    }
    if {$found eq {}} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Spreads ports evenly over a stretch of one edge. Pins on the notch edges
# stop 0.3 um short of it: a pin that touched the notch's obstruction was
# counted as a short by the router's check.
proc spread_pins {names edge position from to} {
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [kiowa_snap [expr {$from + ($index + 0.5) * $step}] 0.48]
    switch $edge {
      west  { place_pin -pin_name $name -layer Metal3 -location [list $position [kiowa_snap $along 0.42]] -pin_size {1.0 0.3} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer Metal2 -location [list $along $position] -pin_size {0.3 1.0} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer Metal2 -location [list $along $position] -pin_size {0.3 1.0} -force_to_die_boundary }
      notch_west  { place_pin -pin_name $name -layer Metal3 -location [list [expr {$position - 0.8}] [kiowa_snap $along 0.42]] -pin_size {1.0 0.3} }
    }
    incr index
  }
}

# WEST: PREDICTION, RESIDUAL, DECISIONS
spread_pins [port_bits {pred_valid pred_ready pred_data* pred_residual*}] west $die_x0 80 1000
spread_pins [port_bits {decision_valid decision_ready decision_data*}] west $die_x0 1080 [expr {$die_y1 - 80}]

# NOTCH EDGES: RETURN
set return_ports [port_bits {return_valid return_data*}]
# All on the notch's west edge, which faces the return path. Pins on its south
# edge drew their wires through the gcell that the notch corner cuts, which
# overflowed by one track.
spread_pins $return_ports notch_west $notch_x0 [expr {$notch_y0 + 20}] [expr {$notch_y0 + 20 + 5.04 * [llength $return_ports]}]

# SOUTH: REFERENCE WRITE
spread_pins [port_bits {ref_valid ref_ready ref_addr* ref_data*}] south $die_y0 60 860

# NORTH: REGISTER PORT, CLOCKS, RESETS, TEST
spread_pins [port_bits {reg_req reg_ack reg_write reg_addr* reg_wdata* reg_rdata*}] north $die_y1 40 720
spread_pins [port_bits {reg_clk reg_rst_n core_clk core_rst_n}] north $die_y1 760 840
set test_ports [port_bits {test_clk test_mode scan_en}]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend test_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $test_ports north $die_y1 900 [expr {$notch_x0 - 100}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne {}} {
  error "ports without a pin: $unplaced"
}
