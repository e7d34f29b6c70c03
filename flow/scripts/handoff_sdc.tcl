source [file join [file dirname [info script]] handoff_common.tcl]

set mode $::env(HANDOFF_MODE)
set name $::env(DESIGN_NAME)
read_db $::env(HANDOFF_DATABASE)

# Every corner is loaded so that each port budget counts from the register nearest the mean
# clock arrival at all three, as sign-off's SDC procedure picks it.
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  read_corner_libraries $corner [database_macros] $corner
}
read_spef $::env(HANDOFF_DIR)/${name}_nominal.spef

# MODE CONSTRAINTS
# The mode's file is read behind the built tree and written out flat, with the procedure's reference
# pins resolved, so that the written file needs neither the procedure nor the files it sources.
set ::clock_tree_built 1
read_sdc $::handoff_sdc_dir/$mode.sdc
write_sdc -digits 4 $::env(HANDOFF_DIR)/${name}_$mode.sdc

# PORT SLACK RECORD
# The check reads the written file on the hand-off netlist and must find the same slack at every port.
set record [open $::env(HANDOFF_LOGS)/${mode}_ports.txt w]
puts $record [join [port_slacks] \n]
close $record
foreach corner $corners {
  puts "$mode $corner: worst setup [format %.3f [worst_slack -max -scene $corner]] ns, hold [format %.3f [worst_slack -min -scene $corner]] ns"
}
