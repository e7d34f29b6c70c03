#!/bin/sh
# Words: released netlist, patched netlist, work folder, list to write.
# Lists the registers of the patched netlist whose next state differs from the released one, by an
# equivalence job with registers paired by name. A register that only the patched netlist has gets
# a stand-in in the released one (same clock and reset nets, data 0), so that the pairing holds and
# the register is listed.
set -eu
released=$1
patched=$2
work=$3
list=$(realpath -m "$4")

platform=$FLOW_HOME/platforms/ihp-sg13g2
libraries="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
liberty_list=$(echo $libraries | sed "s/ /', '/g")

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"
cp "$patched" "$work/in/patched.v"

# STAND-INS
python3 - "$released" "$patched" "$work/in/released.v" <<'PY'
import re, sys
released, patched = (open(path).read() for path in sys.argv[1:3])
flop = re.compile(r"^\s*(sg13g2_dfrbpq?_\d)\s+(\\\S+|\S+)\s+\((.*?)\);", re.M | re.S)

def registers(text):
    result = {}
    for master, name, pins in flop.findall(text):
        result[name.lstrip("\\")] = (master, dict((p, n.strip()) for p, n in re.findall(r"\.(\w+)\(([^()]*)\)", pins)))
    return result

old, new = registers(released), registers(patched)
added = [name for name in new if name not in old]
stand_ins = []
for name in added:
    master, pins = new[name]
    lines = []
    for pin in ("CLK", "RESET_B"):
        partner = next((other for other, (_, p) in new.items() if other in old and p.get(pin) == pins[pin]), None)
        if partner is None:
            sys.exit(f"no register shares the {pin} net of {name}")
        lines.append(f"    .{pin}({old[partner][1][pin]}),")
    stand_ins.append(f"  {master} \\{name}  (\n" + "\n".join(lines) + "\n    .D(1'b0)\n  );\n")
end = released.rindex("endmodule")
open(sys.argv[3], "w").write(released[:end] + "".join(stand_ins) + released[end:])
print(f"stand-ins for {len(added)} registers that only the patched netlist has")
PY

# JOB
# Functional mode, as in the equivalence of the layout. One sweep lists every point that differs.
cat > "$work/changed.yaml" <<YAML
input_paths: ['in/released.v', 'in/patched.v']
verilog_design1_top: 'kiowa_dbf'
verilog_design2_top: 'kiowa_dbf'
liberty_files: ['$liberty_list']
registers: paired
clock: [core_clk, reg_clk, test_clk]
constants: {scan_en: 0, test_mode: 0}
control_rule: off
search: points
max_reported_differences: 100000
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_LAYOUT_WALL_S:-600}
report_json: 'out/changed.json'
log_file: 'out/changed.log'
YAML

cd "$work"
status=0
eqcheck --config changed.yaml > out/changed.stdout 2>&1 || status=$?
grep -E "Verdict" out/changed.stdout || { tail -15 out/changed.stdout; exit 1; }

# Only a sweep that decided every point gives the list; exit 0 means nothing changed.
python3 - out/changed.json "$status" "$list" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
status = int(sys.argv[2])
if status == 0:
    sys.exit("no register differs: the patch changes nothing")
reasons = [reason for reason in report["reasons"] if reason["code"] == "points-left"]
if status != 2 or len(reasons) != 1:
    sys.exit(f"exit {status}: {report['verdict']}, not a sweep of the points")
objects = reasons[0]["objects"]
if len(objects) != reasons[0]["objects_count"]:
    sys.exit("the list of points is cut short")
names = []
for item in objects:
    kind, point = item.split(" ", 1)
    if kind != "differs":
        sys.exit(f"point not decided: {item}")
    register, pin = point.rsplit(":", 1)
    if pin != "data":
        sys.exit(f"a point other than a register's data differs: {item}")
    names.append(register)
with open(sys.argv[3], "w") as handle:
    handle.write("".join(name + "\n" for name in names))
print(f"{len(names)} registers differ")
PY
