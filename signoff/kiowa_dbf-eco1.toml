include = "signoff/kiowa_dbf.limits.toml"
name = "kiowa_dbf-eco1"
# The ECO's copy of the sources, with the patches of eco/ applied
design = "build/eco/src/design.json"

# The checks of the decks take over an hour on this 3.10 x 2.06 mm die.
patience = 3

[vars]
stage = "6_final"
# The synthesis and layout folders; a run of the whole sign-off on a saved copy names that copy
# with -D synth_dir=... -D layout_dir=..., so that later builds don't change its inputs.
synth_dir = "build/eco/synth"
layout_dir = "build/eco/flow/results/ihp-sg13g2/kiowa_dbf/eco1"

[files]
synth = "$synth_dir/kiowa_dbf.v"
def = "$layout_dir/$stage.def"
gds = "$layout_dir/6_final.gds"

[decks]
# Over 10,000 cells a release runs the kit's main rules without the extra ones; the full run does
# the same, since with the extra rules the deck had not ended after an hour on run S1's GDS.
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

# PORT BUDGETS
[[timing.port]]
name = ["pred_ready", "decision_ready"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["ref_ready"]
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["core_rst_n", "reg_rst_n", "pred_valid", "pred_data*", "pred_residual*", "decision_valid", "decision_data*", "ref_ready", "reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["pred_ready", "decision_ready", "return_valid", "return_data*", "ref_valid", "ref_addr*", "ref_data*", "reg_ack", "reg_rdata*"]
modes = ["shift", "capture"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "Each reset is asserted and released through a two-flop synchronizer on its own clock."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "In test modes test_mode bypasses the reset synchronizers, and the tester drives each reset on test_clk."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.acknowledge"]
modes = ["func"]
reason = "The four-phase register handshake: the request enters the core domain and the acknowledge the register domain through two-flop synchronizers."

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_write", "u_regs.held_word", "u_regs.held_data", "u_regs.held_read_data"]
modes = ["func"]
reason = "Held address, data, direction and read data load only while the other side waits, and are read only after the synchronized request or acknowledge."

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["decision_data[59]", "decision_data[60]", "decision_data[61]", "decision_data[62]", "decision_data[63]", "reg_addr[0]", "reg_addr[1]"]
reason = "Bits 63:59 of a decision word are reserved in both word layouts, and the register map ignores the low two bits of the byte address."

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan, moved to their groups' clocks and stitched after global placement."

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# FROZEN
# The ECO starts from the routed layout of release 1.0, which make rebuilds from the 1.0 sources.
[frozen]
start = "build/flow/results/ihp-sg13g2/kiowa_dbf/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The 14 flops of ERROR_POSITION join leaf clock nets as new sinks. The 80 gates are the part of the
# old read multiplexer that only the rewired held_read_data bits read; build/eco/patch.txt lists them.
except = [
  "u_decision.error_column*", "u_decision.error_row*", "u_decision.error_second*",
  "_059777_", "_062849_", "_064045_", "_065118_", "_065119_", "_067303_",
  "_067304_", "_067305_", "_067306_", "_067736_", "_067737_", "_067739_",
  "_067745_", "_072713_", "_072714_", "_072715_", "_072724_", "_072725_",
  "_074769_", "_074771_", "_074772_", "_074773_", "_074774_", "_074775_",
  "_074776_", "_074777_", "_074803_", "_074804_", "_074805_", "_074806_",
  "_074807_", "_074825_", "_074827_", "_074828_", "_074829_", "_074830_",
  "_074831_", "_074832_", "_074833_", "_074834_", "_074835_", "_074897_",
  "_074901_", "_074902_", "_074918_", "_075819_", "_075894_", "_075895_",
  "_075896_", "_076619_", "_076771_", "_082303_", "_082732_", "_082733_",
  "_082734_", "_082735_", "_082740_", "_082741_", "_086113_", "_086138_",
  "_086139_", "_086140_", "_086141_", "_086142_", "_086145_", "_086194_",
  "_086195_", "_086196_", "_086197_", "_086399_", "_091838_", "_093009_",
  "_094805_", "_094806_", "hold36426", "hold36544", "hold36594", "load_slew19580",
  "load_slew20101", "load_slew20548",
]
reason = "The ECO adds the register's flops to the clock tree and removes the gates of the old read multiplexer that nothing reads after the patch."

# ECO TARGETS
# Set in doc/specification.rst (Release 1.1 ECO) from the patch's synthesized size
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600
