# CLOCKS
create_clock -name core_clk -period 7.407 [get_ports core_clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]

# The slot counter and the phase gates stay on test_clk in this mode, held still by test_mode.
create_clock -name test_clk -period 10.0 [get_ports test_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode: every clock mux selects core_clk or reg_clk and no flop shifts.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan multiplexers take functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source flow/grade/sdc/boundary.sdc
source flow/grade/sdc/func_ports.sdc

# SCAN PORTS
# The chains carry no functional data here: scan_en holds the scan pins off, and no receiver samples
# the chain outputs. The ports keep the test budget against core_clk, so that every port has a delay.
set scan_outside [at_mean_arrival core_clk]
set_input_delay {*}$scan_outside -max 4.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]
