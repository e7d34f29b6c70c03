kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Data slew at most 1.0 ns, about 13% of the period, set by the SDC of every mode
[timing]
max_slew_ns = 1.0

# 135 MHz grade: core clock 7.407 ns; the register and test clocks are those of the 120 MHz block
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["test_phase*"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

# Port budgets of the chip stay in ns: the paths outside the block do not get shorter with its clock
[[timing.port]]
name = ["pred_valid", "pred_data*", "pred_residual*"]
modes = ["func"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = ["decision_valid", "decision_data*"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["return_valid", "return_data*"]
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["ref_valid", "ref_addr*", "ref_data*"]
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["func"]
output_ns = [0.0, 8.0]

[[goal]]
figure = "bench_cycles_per_pair"
max = 480

# The outline of the 120 MHz block: 3,100 x 2,060 um
[[goal]]
figure = "die_area_um2"
max = 6386000
