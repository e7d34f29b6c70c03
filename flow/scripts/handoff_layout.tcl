source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] handoff_common.tcl]

set name $::env(DESIGN_NAME)
set folder $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# NETLIST
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fillers [$master getName]
    }
  }
}
puts "Netlist without the fill cells $fillers"
write_verilog -remove_cells $fillers $folder/$name.v
set file [open $::env(HANDOFF_LOGS)/macros.txt w]
puts $file [database_macros]
close $file

# PARASITICS
# The platform's rules hold a single model, so one nominal file is written.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $folder/${name}_nominal.spef

# PIN ORDER
# Each signal pin goes to the edge that its shape touches. West runs from south to north, the notch
# down its west edge from the north and then east along its south edge (no pins in this floorplan), south and
# north from west to east.
lassign [kiowa_die] die_x0 die_y0 die_x1 die_y1
lassign [kiowa_notch] notch_x0 notch_y0
set dbu [kiowa_dbu]
set rows {}
# The notch pins stand up to 1 um inside the L
proc near {a b} {
  expr {abs($a - $b) <= 1.0}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  set boxes [expr {[llength $pins] == 1 ? [[lindex $pins 0] getBoxes] : {}}]
  if {[llength $boxes] != 1} {
    error "port [$bterm getName] has [llength $pins] pins and [llength $boxes] shapes, not one"
  }
  set box [lindex $boxes 0]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {[near $x0 $die_x0]} {
    set side west
    set key [list 0 $y]
  } elseif {[near $y0 $die_y0]} {
    set side south
    set key [list 0 $x]
  } elseif {[near $y1 $die_y1] && $x1 <= $notch_x0 + 1.0} {
    set side north
    set key [list 0 $x]
  } elseif {[near $x1 $notch_x0] && $y0 >= $notch_y0 - 1.0} {
    set side notch
    set key [list 0 [expr {-$y}]]
  } elseif {[near $y1 $notch_y0] && $x0 >= $notch_x0 - 1.0} {
    set side notch
    set key [list 1 $x]
  } else {
    error "port [$bterm getName] at $x0 $y0 $x1 $y1 is on no edge of the L"
  }
  dict lappend rows $side [list {*}$key [$bterm getName] [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] $x $y [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
set file [open $folder/${name}_pins.csv w]
puts $file "port,direction,side,index,layer,x_um,y_um,width_um,height_um"
foreach side {west notch south north} {
  set index 0
  set sorted [lsort -real -index 1 [expr {[dict exists $rows $side] ? [dict get $rows $side] : {}}]]
  foreach row [lsort -integer -index 0 $sorted] {
    lassign $row part position port direction layer x y width height
    puts $file [format "%s,%s,%s,%d,%s,%.3f,%.3f,%.3f,%.3f" $port $direction $side [incr index] $layer $x $y $width $height]
  }
  puts "pins $side: $index"
}
close $file

# SUPPLY TAPS
# The TopMetal1 pins of each rail, under the chip's taps, feed both IR analyses.
set file [open $::env(HANDOFF_LOGS)/supply_taps.txt w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $file [format "%s %s %.3f %.3f %.3f %.3f" [$bterm getName] [[$box getTechLayer] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}
close $file

# ABSTRACT
# The notch is blocked on every layer in the database only to keep our own placer and router out.
# Its blockages are dropped here, so that the chip may place the intra predictor in the notch
# and run TopMetal2 over the whole block. The L is obstructed instead on every layer the block
# uses, and drawn on the overlap layer for the chip's placer.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

set south_band [list [kiowa_um $die_x0] [kiowa_um $die_y0] [kiowa_um $die_x1] [kiowa_um $notch_y0]]
set west_band [list [kiowa_um $die_x0] [kiowa_um $notch_y0] [kiowa_um $notch_x0] [kiowa_um $die_y1]]

set chip_layer TopMetal2
set layers [list [$tech findLayer OVERLAP]]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ne $chip_layer} {
    lappend layers $layer
  }
}
foreach layer $layers {
  odb::dbObstruction_create $block $layer {*}$south_band
  odb::dbObstruction_create $block $layer {*}$west_band
}
puts "L obstructed on [lmap layer $layers {$layer getName}], notch from $notch_x0 $notch_y0 free"
write_abstract_lef $folder/$name.lef
