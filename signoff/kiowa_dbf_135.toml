include = "signoff/kiowa_dbf_135.limits.toml"
name = "kiowa_dbf_135"
# The copy with the patches of releases 1.1, 1.3 and 1.4 at the grade's period, which the bench
# takes as +period_ns
design = "build/grade/src/design.json"

# The checks of the decks take over an hour on this 3.10 x 2.06 mm die.
patience = 3

[vars]
stage = "6_final"
# The synthesis and layout folders; a run of the whole sign-off on a saved copy names that copy
# with -D synth_dir=... -D layout_dir=..., so that later builds don't change its inputs.
synth_dir = "build/grade/synth"
layout_dir = "build/grade/flow/results/ihp-sg13g2/kiowa_dbf/grade"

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
sdc = ["flow/grade/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/grade/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/grade/sdc/capture.sdc"]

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
# The grade drops into the place of the 120 MHz block, so its ports, pin shapes, pin order and
# outline are those of release 1.0's routed layout, which make rebuilds from the locked sources.
[frozen]
start = "build/flow/results/ihp-sg13g2/kiowa_dbf/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
