# CLOCKS
create_clock -name core_clk -period 7.407 [get_ports core_clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
create_clock -name test_clk -period 10.0 [get_ports test_clk]

# Shift phases, one per scan group, so that shift paths between groups get their hold repair.
create_generated_clock -name test_phase0 -source [get_ports test_clk] -edges {1 2 9} \
  [get_pins u_test_clock.u_phase_gate_0.u_cell/GCLK]
create_generated_clock -name test_phase1 -source [get_ports test_clk] -edges {3 4 11} \
  [get_pins u_test_clock.u_phase_gate_1.u_cell/GCLK]
create_generated_clock -name test_phase2 -source [get_ports test_clk] -edges {5 6 13} \
  [get_pins u_test_clock.u_phase_gate_2.u_cell/GCLK]
create_generated_clock -name test_phase3 -source [get_ports test_clk] -edges {7 8 15} \
  [get_pins u_test_clock.u_phase_gate_3.u_cell/GCLK]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# SRAM CLOCK BRANCH BEFORE THE TREE
# The macros' clock pins hang on an early branch after group 0's mux, about 1 ns ahead of the
# register leaves. Until that branch is built the advance is given here as latency on the pins, so
# that placement gives the SRAM input paths 1 ns less and the read paths 1 ns more.
# The constraints are read again once the tree is built, in the same session, so the latency
# is taken off there and the pins are timed by the branch itself.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -1.0 $sram_clock_pins
} else {
  unset_clock_latency $sram_clock_pins
}

# The group muxes pass either the functional clocks or the test clocks, never both at once.
set_clock_groups -logically_exclusive -group {core_clk reg_clk} -group {test_clk test_phase0 test_phase1 test_phase2 test_phase3}

# test_mode and scan_en stay free here, so that the tree covers both modes and shift paths get hold repair.
source flow/grade/sdc/boundary.sdc
source flow/grade/sdc/func_ports.sdc

# TESTER INTERFACE
set tester_outside [at_mean_arrival test_clk]

set tester_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$tester_outside -max 4.0 $tester_inputs
set_input_delay {*}$tester_outside -min 0.0 $tester_inputs

source flow/grade/sdc/scan_ports.sdc

# SCAN PORTS IN FUNC
set_input_delay {*}$core_outside -max 4.0 -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 4.0 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 -add_delay [get_ports {scan_out[*]}]

# CAPTURE BETWEEN GROUPS
# Capture clocks every group on the same test_clk pulse, so a path from one group to another
# (the register request into its core synchronizer, for one) is a same-edge hold path there. The
# shift phases above give it 10 to 30 ns instead. A zero minimum delay, clock latency included,
# puts the capture check back for hold repair and changes no setup check.
foreach launch {0 1 2 3} {
  foreach capture {0 1 2 3} {
    if {$launch != $capture} {
      set_min_delay 0.0 -from [get_clocks test_phase$launch] -to [get_clocks test_phase$capture]
    }
  }
}
