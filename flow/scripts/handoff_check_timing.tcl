source [file join [file dirname [info script]] handoff_common.tcl]

set name $::env(DESIGN_NAME)
set folder $::env(HANDOFF_DIR)
set corners {slow typ fast}

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $folder/${name}_$corner.lib
}

# PROBE
# One clock, one input and one output of the block, so that each corner's worst slack is one arc.
set probe $::env(HANDOFF_LOGS)/probe.v
set file [open $probe w]
puts $file "module probe (core_clk, pred_valid, return_valid);
  input core_clk;
  input pred_valid;
  output return_valid;
  $name u_block (.core_clk(core_clk), .pred_valid(pred_valid), .return_valid(return_valid));
endmodule"
close $file
read_verilog $probe
link_design probe

set period $::handoff_core_clk_period
create_clock -name core_clk -period $period [get_ports core_clk]
set_propagated_clock [all_clocks]
report_edges -from u_block/core_clk -to u_block/return_valid

# CLOCK TO OUTPUT
set_output_delay 0 -clock core_clk [get_ports return_valid]
foreach corner $corners {
  dict set output $corner [expr {$period - [worst_slack -max -scene $corner]}]
}

# INPUT SETUP
set_false_path -to [get_ports return_valid]
set_input_delay 0 -clock core_clk [get_ports pred_valid]
foreach corner $corners {
  dict set setup $corner [expr {$period - [worst_slack -max -scene $corner]}]
}

foreach corner $corners {
  puts [format "%-5s core_clk to return_valid %.3f ns, pred_valid setup %.3f ns" $corner [dict get $output $corner] [dict get $setup $corner]]
}
if {!([dict get $output fast] < [dict get $output typ] && [dict get $output typ] < [dict get $output slow])} {
  error "clock to return_valid is not fastest at fast and slowest at slow"
}
puts "timing views pass: each corner's clock to output lies in corner order"
