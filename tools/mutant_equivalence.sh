#!/bin/sh
# Words: mutants folder of a sign-off run, work folder, then the mutant numbers.
set -eu
mutants=$1
work=$2
shift 2

for input in "$mutants/mutated.v" "$mutants/boxes.v"; do
  [ -f "$input" ] || { echo "mutant equivalence: $input is missing"; exit 1; }
done
[ $# -gt 0 ] || { echo "mutant equivalence: no mutant named"; exit 1; }

platform=$FLOW_HOME/platforms/ihp-sg13g2
libraries="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
liberty_list=$(echo $libraries | sed "s/ /', '/g")

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"
cp "$mutants/boxes.v" "$work/boxes.v"

# ONE COPY OF THE SIGN-OFF'S MUTATED DESIGN FOR EACH MUTANT
# The sign-off selects a mutant with a plusarg. Each copy selects its own with a constant instead,
# and the base copy selects none, which is the design as the sign-off reads it.
python3 - "$mutants/mutated.v" "$work/in" base "$@" <<'PY'
import sys
source, folder, numbers = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
start = text.find("module signoff_select(")
if start < 0:
    sys.exit("no mutant select in " + source)
end = text.index("endmodule", start) + len("endmodule")
width = text[start:end].split("output [", 1)[1].split(":", 1)[0]
for number in numbers:
    value = "'0" if number == "base" else f"{int(width) + 1}'(1) << {int(number)}"
    select = f"module signoff_select(output [{width}:0] on);\n  assign on = {value};\nendmodule"
    open(f"{folder}/mutant{number}.sv", "w").write(text[:start] + select + text[end:])
PY

# GATE NETLISTS
# The checker takes no word-level candidate, so both sides are lowered to Yosys's gate cells.
# Unknown and undriven values become 0, as in the sign-off's own proof.
for number in base "$@"; do
  yosys -q -p "read_verilog -sv -lib $work/boxes.v; read_verilog -sv $work/in/mutant$number.sv;
    hierarchy -top kiowa_dbf; proc; flatten; memory_map; opt_clean; techmap;
    setundef -zero; setundef -undriven -zero; opt_clean; write_verilog -noattr -noexpr $work/in/net$number.v" \
    > "$work/net$number.log" 2>&1 &
done
wait
for number in base "$@"; do
  [ -s "$work/in/net$number.v" ] || { echo "mutant equivalence: no netlist for mutant $number"; tail -5 "$work/net$number.log"; exit 1; }
done

# PROOFS
# Both sides go through both resets for four cycles, and the resets stay free afterwards.
cd "$work"
failed=0
for number in "$@"; do
  cat > "mutant$number.yaml" <<YAML
input_paths:
  - 'in/netbase.v'
  - 'in/net$number.v'
verilog_design1_top: 'kiowa_dbf'
verilog_design2_top: 'kiowa_dbf'
liberty_files: ['$liberty_list']
mode: reset
fine_cells: both
clock: [core_clk, reg_clk, test_clk]
constants: {scan_en: 0, test_mode: 0}
reset: {core_rst_n: 0, reg_rst_n: 0}
reset_cycles: 4
control_rule: off
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_MUTANT_WALL_S:-600}
report_json: 'out/mutant$number.json'
log_file: 'out/mutant$number.log'
YAML
  status=0
  eqcheck --config mutant$number.yaml > out/mutant$number.stdout 2>&1 || status=$?
  grep -E "Verdict|diagnosis" out/mutant$number.stdout || tail -15 out/mutant$number.stdout
  if [ $status -eq 0 ]; then
    echo "mutant $number: proved equal"
  else
    echo "mutant $number: not proved (exit $status)"
    failed=1
  fi
done
exit $failed
