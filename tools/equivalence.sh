#!/bin/sh
# Words: placed netlist, work folder, LANES, synthesis stages folder, then the RTL files.
set -eu
netlist=$1
work=$2
lanes=$3
stages=$4
shift 4

# The layout's own copy of the synthesized netlist links the two jobs.
synthesized=$(dirname "$netlist")/1_2_yosys.v
for input in "$netlist" "$synthesized"; do
  [ -f "$input" ] || { echo "equivalence: $input is missing"; exit 1; }
done

platform=$FLOW_HOME/platforms/ihp-sg13g2
libraries="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
liberty_list=$(echo $libraries | sed "s/ /', '/g")

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"

# REFERENCE
lib_flags=""
for lib in $libraries; do
  lib_flags="$lib_flags --lib $lib"
done
gatesyn ref --top kiowa_dbf $lib_flags -G LANES=$lanes --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# NETLISTS WITHOUT SCAN OUTPUTS
# With EQUIV_SPARE_FLOPS=1 the spare cells (spare_*) are taken out of the placed copy too, since
# their flops have no partner. Each spare flop's output may reach only scan inputs of the chain or a
# scan output, through buffers, so nothing functional can read it; any other load fails the step.
python3 - "${EQUIV_SPARE_FLOPS:-0}" "$synthesized" "$work/in/synthesized.v" "$netlist" "$work/in/placed.v" <<'PY'
import re, sys
spares = sys.argv[1] == "1"
for source, target in zip(sys.argv[2::2], sys.argv[3::2]):
    text = open(source).read()
    head, body = text.split(";", 1)
    head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head)
    body, count = re.subn(r"\boutput\s+(\[15:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
    if count != 1:
        sys.exit("no scan_out declaration in " + source)
    if spares and target.endswith("placed.v"):
        cells = list(re.finditer(r"\n\s*(\w+)\s+(\\?[\w.$\[\]]+)\s*\((.*?)\);", body, re.S))
        spare_cells = [cell for cell in cells if cell.group(2).startswith("spare_")]
        if not spare_cells:
            sys.exit("no spare cells in " + source)
        # Loads of each net, and the output net of each buffer or inverter
        loads = {}
        repeaters = {}
        for cell in cells:
            if cell.group(2).startswith("spare_"):
                continue
            pins = dict((pin, net) for pin, net in re.findall(r"\.(\w+)\(\s*([^)\s]*)\s*\)", cell.group(3)))
            for pin, net in pins.items():
                if pin not in ("X", "Y", "Q"):
                    loads.setdefault(net, []).append((cell.group(2), pin))
            if re.match(r"sg13g2_(buf|inv|dlygate)", cell.group(1)):
                repeaters[cell.group(2)] = pins.get("X", pins.get("Y"))
        for left, right in re.findall(r"\bassign\s+(.*?)\s*=\s*(.*?)\s*;", body):
            loads.setdefault(right, []).append((left, "assign"))
        flops = 0
        for cell in spare_cells:
            if not cell.group(1).startswith("sg13g2_sdfrbp"):
                continue
            flops += 1
            nets = [re.search(r"\.Q\(\s*([^)\s]*)\s*\)", cell.group(3)).group(1)]
            while nets:
                for load, pin in loads.get(nets.pop(), []):
                    if load in repeaters and pin == "A":
                        nets.append(repeaters[load])
                    elif pin != "SCD" and not (pin == "assign" and load.startswith("scan_out")):
                        sys.exit(f"spare flop {cell.group(2)} drives {load} pin {pin}")
        for cell in reversed(spare_cells):
            body = body[:cell.start()] + body[cell.end():]
        # The chain inputs that the spare flops drove are held at 0 instead, which scan_en at 0 hides
        held = ""
        for cell in spare_cells:
            if cell.group(1).startswith("sg13g2_sdfrbp"):
                held += "\n assign " + re.search(r"\.Q\(\s*([^)\s]*)\s*\)", cell.group(3)).group(1) + " = 1'b0;"
        body = re.sub(r"\n\s*endmodule", held + "\nendmodule", body, count=1)
        print(f"spare cells taken out of the placed copy: {len(spare_cells)}, {flops} of them flops")
    open(target, "w").write(head + ";" + body)
PY

if [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
else
  hints=""
fi

# RTL AGAINST THE SYNTHESIZED NETLIST
# The RTL leaves some values open (reads past the end of an array, table entries that are never
# written), and the netlist may take any value there, so an x of the reference is a don't-care.
cat > "$work/rtl.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synthesized.v', 'in/ref.v.boxes']
verilog_design1_top: 'kiowa_dbf'
verilog_design2_top: 'kiowa_dbf'
liberty_files: ['$liberty_list']
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [core_clk, reg_clk, test_clk]
constants: {scan_en: 0, test_mode: 0}
reset: {core_rst_n: 0, reg_rst_n: 0}
reset_cycles: 4
unset_registers: chosen_after_reset
control_rule: off
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_RTL_WALL_S:-600}
report_json: 'out/rtl.json'
log_file: 'out/rtl.log'
$hints
YAML

# SYNTHESIZED AGAINST THE PLACED NETLIST
# Every register keeps its name through the layout, so the registers are paired one to one. The
# layout gives each scan group its own copy of a clock gate, so copies are allowed and gates are
# read as the enables of their flops.
cat > "$work/layout.yaml" <<YAML
input_paths:
  - ['in/synthesized.v', 'in/ref.v.boxes']
  - ['in/placed.v', 'in/ref.v.boxes']
verilog_design1_top: 'kiowa_dbf'
verilog_design2_top: 'kiowa_dbf'
liberty_files: ['$liberty_list']
registers: paired
cloned_gates: allow
clock_gates: as_enables
clock: [core_clk, reg_clk, test_clk]
constants: {scan_en: 0, test_mode: 0}
control_rule: off
ignored_cells: [sg13g2_fill_1, sg13g2_fill_2, sg13g2_decap_4, sg13g2_decap_8, sg13g2_antennanp]
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_LAYOUT_WALL_S:-300}
report_json: 'out/layout.json'
log_file: 'out/layout.log'
YAML

# PROOFS
# Only exit 0 is a proof. 1 is a difference, and every other code is no answer, which fails too.
cd "$work"
failed=0
for job in rtl layout; do
  status=0
  eqcheck --config $job.yaml > out/$job.stdout 2>&1 || status=$?
  grep -E "Verdict|diagnosis" out/$job.stdout || tail -15 out/$job.stdout
  if [ $status -eq 0 ]; then
    echo "equivalence $job: proved"
  else
    echo "equivalence $job: not proved (exit $status)"
    failed=1
  fi
done
exit $failed
