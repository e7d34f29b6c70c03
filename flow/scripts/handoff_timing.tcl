source [file join [file dirname [info script]] handoff_common.tcl]

set corner $::env(HANDOFF_CORNER)
set name $::env(DESIGN_NAME)
read_db $::env(HANDOFF_DATABASE)
read_corner_libraries $corner [database_macros]
read_spef $::env(HANDOFF_DIR)/${name}_nominal.spef

# One corner a session, because with several loaded the fast view takes the slow clock-to-output.
set ::clock_tree_built 1
read_sdc $::handoff_sdc_dir/handoff.sdc
set_propagated_clock [all_clocks]
puts "$corner: worst setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

write_timing_model -library_name ${name}_$corner -cell_name $name $::env(HANDOFF_DIR)/${name}_$corner.lib
