# CLOCKS
create_clock -name core_clk -period 7.407 [get_ports core_clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]

# The slot counter and the phase gates stay on test_clk in this mode, held still by test_mode.
create_clock -name test_clk -period 10.0 [get_ports test_clk]

# Driving cells, loads, derates and uncertainty are left to the chip, which applies its own to the
# timing views. A driving cell here would be counted into every arc of the views.

# MODE
# Functional mode: every clock mux selects core_clk or reg_clk and no flop shifts.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan multiplexers take functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source flow/grade/sdc/func_ports.sdc
