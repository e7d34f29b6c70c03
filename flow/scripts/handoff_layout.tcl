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

# ABSTRACT
# The notch is blocked on every layer in the database only to keep our own placer and router out.
# Its blockages are dropped here, so that the chip may place the intra predictor in the notch
# and run TopMetal2 over the whole block. The L is obstructed instead on every layer the block
# uses, and drawn on the overlap layer for the chip's placer.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

lassign [kiowa_die] die_x0 die_y0 die_x1 die_y1
lassign [kiowa_notch] notch_x0 notch_y0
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
