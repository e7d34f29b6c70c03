# DRIVERS AND LOADS
# Every input, clocks included, is driven by a 4x buffer of the slow corner's library.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# One receiving buffer and about 100 um of chip-level wire on every output
set_load 0.020 [all_outputs]

set_max_fanout 8 [current_design]

# Data slew bar of the grade, about 13% of the core_clk period
set_max_transition 1.0 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
