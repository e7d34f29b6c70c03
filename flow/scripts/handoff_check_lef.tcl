source [file join [file dirname [info script]] outline.tcl]

set name $::env(DESIGN_NAME)
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(HANDOFF_DIR)/$name.lef

set master [[ord::get_db] findMaster $name]
if {$master eq "NULL"} {
  error "the abstract has no macro $name"
}
set dbu [kiowa_dbu]
set width [$master getWidth]
set height [$master getHeight]
set notch_x [kiowa_um [kiowa_snap [expr {(1 - $::kiowa_notch_width_share) * $width / $dbu}] 0.005]]
set notch_y [kiowa_um [kiowa_snap [expr {(1 - $::kiowa_notch_height_share) * $height / $dbu}] 0.005]]
set outline_area [expr {double($width) * $height - double($width - $notch_x) * ($height - $notch_y)}]
puts "$name: [$master getType], [expr {$width / $dbu}] x [expr {$height / $dbu}] um, notch from [expr {$notch_x / $dbu}] [expr {$notch_y / $dbu}]"

set faults {}
proc in_notch {box} {
  expr {[$box xMax] > $::notch_x && [$box yMax] > $::notch_y}
}

# OBSTRUCTIONS
# Every layer up to TopMetal1 and the overlap layer must cover exactly the L, and nothing may stand in the notch.
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[in_notch $box]} {
    lappend faults "obstruction on $layer in the notch: [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  if {![dict exists $covered $layer]} {
    dict set covered $layer 0.0
  }
  dict set covered $layer [expr {[dict get $covered $layer] + double([$box getDX]) * [$box getDY]}]
}
foreach layer {OVERLAP Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set area [expr {[dict exists $covered $layer] ? [dict get $covered $layer] : 0.0}]
  if {abs($area - $outline_area) > 1.0} {
    lappend faults "$layer obstructs [format %.0f [expr {$area / $dbu / $dbu}]] um2, the L is [format %.0f [expr {$outline_area / $dbu / $dbu}]] um2"
  }
}
if {[dict exists $covered TopMetal2]} {
  lappend faults "TopMetal2, which is the chip's, is obstructed"
}

# PINS
set signal_pins 0
set supply_shapes {}
foreach term [$master getMTerms] {
  set type [$term getSigType]
  if {$type in {POWER GROUND}} {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        dict lappend supply_shapes [$term getName] [[$box getTechLayer] getName]
      }
    }
  } else {
    incr signal_pins
  }
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      if {[in_notch $box]} {
        lappend faults "pin [$term getName] in the notch"
      }
    }
  }
}
foreach supply {VDD VSS} {
  set layers [expr {[dict exists $supply_shapes $supply] ? [dict get $supply_shapes $supply] : {}}]
  if {[llength $layers] != 5 || [lsort -unique $layers] ne "TopMetal1"} {
    lappend faults "$supply has shapes on {$layers}, not five on TopMetal1"
  }
}
puts "$signal_pins signal pins, supply shapes $supply_shapes"

foreach fault $faults {
  puts "FAULT $fault"
}
if {[llength $faults]} {
  error "the abstract has [llength $faults] faults"
}
puts "abstract passes: the L is obstructed on OVERLAP and Metal1 to TopMetal1, the notch and TopMetal2 are free"
