# STRENGTH TABLE IN A REGION OF ITS OWN
# The boundary-strength table is a register file read through one wide mux.
# Spread by the placer, its flops filled the street and the luma channels, and
# the mux wires crossed the chroma channel's mouth. As one tight cluster it
# overflowed by itself, so it gets a region by the decision logic that writes
# it, in which its scan flops take about a quarter of the area.
set table [get_cells -quiet {u_decision.u_strength.table_* u_decision.u_strength.edge_read_bs*}]
if {[llength $table] == 0} {
  error "no strength table flops found"
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set region [odb::dbRegion_create $block strength_table]
odb::dbBox_create $region [expr {30 * $dbu}] [expr {820 * $dbu}] [expr {300 * $dbu}] [expr {1320 * $dbu}]
$region setRegionType INCLUSIVE
foreach cell $table {
  $region addInst [$block findInst [get_full_name $cell]]
}
puts "Strength table: [llength $table] flops in a region"

# RETURN REGISTER AT THE NOTCH PINS
# The placer left the return flops by the transport register, 0.9 to 1.3 mm
# from their pins, so each port net was an unbuffered long wire.
source [file join [file dirname [info script]] outline.tcl]
lassign [kiowa_notch] notch_x0 notch_y0
set return_flops {}
foreach cell [get_cells -quiet {u_recon.return_valid* u_recon.return_data*}] {
  set inst [$block findInst [get_full_name $cell]]
  if {[[$inst getMaster] isSequential]} {
    lappend return_flops $inst
  }
}
if {[llength $return_flops] != 65} {
  error "expected 65 return register flops, found [llength $return_flops]"
}
set region [odb::dbRegion_create $block return_register]
odb::dbBox_create $region [expr {round(($notch_x0 - 100) * $dbu)}] [expr {round(($notch_y0 + 10) * $dbu)}] \
  [expr {round(($notch_x0 - 5) * $dbu)}] [expr {round(($notch_y0 + 20 + 5.04 * 65 + 10) * $dbu)}]
$region setRegionType INCLUSIVE
foreach inst $return_flops {
  $region addInst $inst
}
