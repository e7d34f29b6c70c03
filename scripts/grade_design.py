"""Write the grade's design file: the patched copy's, with core_clk at the grade's period and the grade's flow."""
import json
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    design = json.load(handle)

for clock in design["clocks"]:
    if clock["port"] == "core_clk":
        clock["period_ns"] = 7.407
        clock["target_ns"] = 7.407
design["flow"] = {"config": "flow/grade/config.mk", "sdc": ["flow/grade/sdc/layout.sdc"]}

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
