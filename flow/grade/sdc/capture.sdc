# CLOCKS
create_clock -name test_clk -period 10.0 [get_ports test_clk]

# Every group gate passes the first of every four test_clk pulses, so all phases rise together.
create_generated_clock -name test_phase0 -source [get_ports test_clk] -edges {1 2 9} \
  [get_pins u_test_clock.u_phase_gate_0.u_cell/GCLK]
create_generated_clock -name test_phase1 -source [get_ports test_clk] -edges {1 2 9} \
  [get_pins u_test_clock.u_phase_gate_1.u_cell/GCLK]
create_generated_clock -name test_phase2 -source [get_ports test_clk] -edges {1 2 9} \
  [get_pins u_test_clock.u_phase_gate_2.u_cell/GCLK]
create_generated_clock -name test_phase3 -source [get_ports test_clk] -edges {1 2 9} \
  [get_pins u_test_clock.u_phase_gate_3.u_cell/GCLK]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Test modes: every clock mux selects its group's phase, resets bypass their synchronizers and the SRAMs are off.
set_case_analysis 1 [get_ports test_mode]
# Capture mode: scan multiplexers take functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source flow/grade/sdc/boundary.sdc
source flow/grade/sdc/test_ports.sdc
