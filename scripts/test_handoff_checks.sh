#!/bin/sh
# Words: a hand-off folder whose checks passed, a scratch folder, and the layout's results folder, the
# sign-off folder and the shift IR folder that it was made from.
# Each check of the hand-off must fail on a copy of the views with one fault put in.
# HANDOFF_SDC_DIR, HANDOFF_CORE_CLK_PERIOD, HANDOFF_SPARE_CELLS and HANDOFF_MASKS_AGAINST are those the
# views were written with.
set -u
good=$(readlink -f "$1")
scratch=$2
results=$3
signoff=$4
shift_ir=$5
name=kiowa_dbf
sdc_dir=${HANDOFF_SDC_DIR:-flow/sdc}
threads=${HANDOFF_THREADS:-4}
: "${LAYOUT_RUN:?LAYOUT_RUN must name the layout tool}"
: "${FLOW_HOME:?FLOW_HOME must name the stock flow}"
export DESIGN_NAME=$name
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}

missed=0

# A copy of the good views, each a link until a case changes it
fresh() {
  case_dir=$scratch/$1
  rm -rf "$case_dir"
  mkdir -p "$case_dir/logs"
  for view in "$good"/$name*; do
    ln -s "$view" "$case_dir/"
  done
  cp "$good"/logs/*.txt "$case_dir/logs/"
}

# Words: case name, expected text of its fault, check script, then VAR=VALUE settings
expect_fault() {
  label=$1
  fault=$2
  script=$3
  shift 3
  log=$case_dir/check.log
  if env HANDOFF_DIR="$case_dir" HANDOFF_LOGS="$case_dir/logs" "$@" $LAYOUT_RUN -threads "$threads" "$script" > "$log" 2>&1; then
    echo "MISSED $label: the check passed"
    missed=$((missed + 1))
  elif ! grep -q "$fault" "$log"; then
    echo "MISSED $label: the check failed without '$fault'"
    tail -5 "$log"
    missed=$((missed + 1))
  else
    echo "caught $label: $(grep -m1 "$fault" "$log")"
  fi
}

# ABSTRACT
fresh lef_notch
rm "$case_dir/$name.lef"
awk '/^  OBS/ {obs = 1} {print} obs && /LAYER Metal3 ;/ {print "     RECT  2500 1500 2600 1600 ;"}' "$good/$name.lef" > "$case_dir/$name.lef"
expect_fault lef_notch "obstruction on Metal3 in the notch" flow/scripts/handoff_check_lef.tcl

fresh lef_chip_layer
rm "$case_dir/$name.lef"
awk '/^  OBS/ {print; print "    LAYER TopMetal2 ;"; print "     RECT  0 0 3100 1236 ;"; next} {print}' "$good/$name.lef" > "$case_dir/$name.lef"
expect_fault lef_chip_layer "TopMetal2, which is the chip's, is obstructed" flow/scripts/handoff_check_lef.tcl

# TIMING VIEWS
fresh fast_from_slow
rm "$case_dir/${name}_fast.lib"
sed "s/library (${name}_slow)/library (${name}_fast)/" "$good/${name}_slow.lib" > "$case_dir/${name}_fast.lib"
expect_fault fast_from_slow "not fastest at fast" flow/scripts/handoff_check_timing.tcl

# PARASITICS
# The first net in the file loses its parasitics.
fresh spef_net
rm "$case_dir/${name}_nominal.spef"
awk '/^\*D_NET/ && !dropped {skip = 1} skip && /^\*END/ {skip = 0; dropped = 1; next} !skip {print}' \
  "$good/${name}_nominal.spef" > "$case_dir/${name}_nominal.spef"
expect_fault spef_net "loads and has no parasitics" flow/scripts/handoff_check_netlist.tcl HANDOFF_MODE=func

# CONSTRAINTS
fresh sdc_reference
rm "$case_dir/${name}_func.sdc"
sed 's/ -reference_pin \[get_pins {[^}]*}\]//' "$good/${name}_func.sdc" > "$case_dir/${name}_func.sdc"
expect_fault sdc_reference "port slack" flow/scripts/handoff_check_netlist.tcl HANDOFF_MODE=func

fresh sdc_source
rm "$case_dir/${name}_func.sdc"
{ cat "$good/${name}_func.sdc"; echo "source $sdc_dir/boundary.sdc"; } > "$case_dir/${name}_func.sdc"
expect_fault sdc_source "sources another file" flow/scripts/handoff_check_netlist.tcl HANDOFF_MODE=func

# Words: case name, expected text of its fault, then the command and its arguments
expect_failure() {
  label=$1
  fault=$2
  shift 2
  log=$case_dir/check.log
  if "$@" > "$log" 2>&1; then
    echo "MISSED $label: the check passed"
    missed=$((missed + 1))
  elif ! grep -q "$fault" "$log"; then
    echo "MISSED $label: the check failed without '$fault'"
    tail -5 "$log"
    missed=$((missed + 1))
  else
    echo "caught $label: $(grep -m1 "$fault" "$log")"
  fi
}

# Words: case name, expected text of its fault, then the script and its arguments
expect_own_fault() {
  label=$1
  fault=$2
  shift 2
  expect_failure "$label" "$fault" python3 "$@"
}

# TIMING VIEWS AGAINST THE NETLIST
# pred_valid's setup at zero slew raised by 0.456 ns, as in a view of another layout (run 31's 1.353 ns
# against run 33's 0.897 ns).
fresh view_other_layout
rm "$case_dir/${name}_slow.lib"
python3 -c 'import re, sys
text = open(sys.argv[1]).read()
start = text.index("pin(\"pred_valid\")")
start = text.index("setup_rising", start)
start = text.index("values(\"", start) + len("values(\"")
end = text.index(",", start)
open(sys.argv[2], "w").write(text[:start] + "%.5f" % (float(text[start:end]) + 0.456) + text[end:])' \
  "$good/${name}_slow.lib" "$case_dir/${name}_slow.lib"
expect_own_fault view_other_layout "pred_valid setup: [0-9.]* ns in the view, [0-9.]* ns on the flat netlist" \
  scripts/handoff_arcs.py --view "$case_dir/${name}_slow.lib" --flat "$case_dir/logs/arcs_slow.txt" --corner slow

# PIN ORDER
# Two neighbours on the west edge trade names, so each is listed at the other's place.
fresh pins_swapped
rm "$case_dir/${name}_pins.csv"
awk -F, -v OFS=, '$1 == "pred_data[0]" {$1 = "pred_data[1]"; print; next} $1 == "pred_data[1]" {$1 = "pred_data[0]"} {print}' \
  "$good/${name}_pins.csv" > "$case_dir/${name}_pins.csv"
expect_own_fault pins_swapped "pred_data\[0\]: input Metal3 at" \
  scripts/handoff_pins.py --pins "$case_dir/${name}_pins.csv" --lef "$good/$name.lef" --outline flow/scripts/outline.tcl

fresh pins_dropped
rm "$case_dir/${name}_pins.csv"
grep -v "^return_data\[7\]," "$good/${name}_pins.csv" > "$case_dir/${name}_pins.csv"
expect_own_fault pins_dropped "return_data\[7\]: a signal pin of the abstract that the file leaves out" \
  scripts/handoff_pins.py --pins "$case_dir/${name}_pins.csv" --lef "$good/$name.lef" --outline flow/scripts/outline.tcl

# SCAN DESCRIPTION
# Flops 10 and 11 of chain 5 trade places, and chain 4 is given phase 0.
fresh scan_order
rm "$case_dir/${name}_scan.txt"
python3 -c 'import sys
lines = open(sys.argv[1]).read().split("\n")
first = lines.index(next(line for line in lines if line.startswith("chain 5 "))) + 10
lines[first], lines[first + 1] = lines[first].replace(" 10 ", " 11 ", 1), lines[first + 1].replace(" 11 ", " 10 ", 1)
lines[first], lines[first + 1] = lines[first + 1], lines[first]
open(sys.argv[2], "w").write("\n".join(lines))' "$good/${name}_scan.txt" "$case_dir/${name}_scan.txt"
expect_own_fault scan_order "chain 5: shift order differs from the netlist at position 10" \
  scripts/handoff_scan.py check --netlist "$good/$name.v" --description "$case_dir/${name}_scan.txt" --handoff "$good"

fresh scan_phase
rm "$case_dir/${name}_scan.txt"
sed 's/^\(chain 4 group 1 phase \)test_phase1/\1test_phase0/' "$good/${name}_scan.txt" > "$case_dir/${name}_scan.txt"
expect_own_fault scan_phase "chain 4: group 1 on test_phase0" \
  scripts/handoff_scan.py check --netlist "$good/$name.v" --description "$case_dir/${name}_scan.txt" --handoff "$good"

# SIGN-OFF REPORTS
# A sign-off folder of links with one report taken out, and one whose report names another DEF.
signoff_copy() {
  copy=$case_dir/signoff
  mkdir -p "$copy/timing"
  ln -s "$(readlink -f "$signoff")/ir" "$copy/ir"
  for mode in "$signoff"/timing/*; do
    mkdir -p "$copy/timing/$(basename "$mode")"
    for corner in "$mode"/*; do
      cp -rs "$(readlink -f "$corner")" "$copy/timing/$(basename "$mode")/"
    done
  done
}

fresh signoff_missing
signoff_copy
ln -s "$(readlink -f "$signoff")/report.json" "$copy/report.json"
rm "$copy"/timing/shift/fast_*/hold.rpt
expect_own_fault signoff_missing "hold.rpt is missing" scripts/handoff_signoff.py --signoff "$copy" --results "$results" \
  --shift-ir "$shift_ir" --taps "$case_dir/logs/supply_taps.txt" --out "$case_dir"

fresh signoff_other_layout
signoff_copy
python3 -c 'import json, sys; report = json.load(open(sys.argv[1]))
report["inputs"] = {path: ("0" * 64 if path.endswith("6_final.def") else digest) for path, digest in report["inputs"].items()}
json.dump(report, open(sys.argv[2], "w"))' "$signoff/report.json" "$copy/report.json"
expect_own_fault signoff_other_layout "6_final.def of .* is not the one that sign-off read" scripts/handoff_signoff.py \
  --signoff "$copy" --results "$results" --shift-ir "$shift_ir" --taps "$case_dir/logs/supply_taps.txt" --out "$case_dir"

# One VDD tap moved 10 um east in the list that feeds the IR reports
fresh ir_tap
awk '$1 == "VDD" && !moved {$3 += 10; $5 += 10; moved = 1} {print}' "$good/logs/supply_taps.txt" > "$case_dir/logs/supply_taps.txt"
expect_own_fault ir_tap "the shift IR sources of VDD" scripts/handoff_signoff.py --signoff "$signoff" --results "$results" \
  --shift-ir "$shift_ir" --taps "$case_dir/logs/supply_taps.txt" --out "$case_dir"

# SPARE CELLS
# Only a layout that must list its spare cells has this case. The list is left out of a folder of
# links to the layout's files, and the driver must stop on it before it writes a view.
if [ "${HANDOFF_SPARE_CELLS:-0}" = 1 ]; then
  fresh spare_cells_missing
  mkdir "$case_dir/layout"
  for file in "$results"/*; do
    if [ "$(basename "$file")" != spare_cells.txt ]; then
      ln -s "$(readlink -f "$file")" "$case_dir/layout/"
    fi
  done
  expect_failure spare_cells_missing "spare_cells.txt is missing" \
    env HANDOFF_SHIFT_IR="$shift_ir" sh scripts/handoff.sh "$case_dir/layout" "$case_dir/views" "$signoff"

  # A spare gate left out of the views' list: its open output must then count as a fault.
  fresh spare_cell_unlisted
  rm "$case_dir/${name}_spare_cells.txt"
  unlisted=$(awk '!/^#/ && $2 !~ /sdfrbpq|tielo|tiehi/ {print $1; exit}' "$good/${name}_spare_cells.txt")
  awk -v cell="$unlisted" '$1 != cell' "$good/${name}_spare_cells.txt" > "$case_dir/${name}_spare_cells.txt"
  expect_fault spare_cell_unlisted "has no net and is not a listed spare cell" flow/scripts/handoff_check_netlist.tcl \
    HANDOFF_MODE=func
fi

# CHANGED MASKS
# Only a metal-only release has these cases. Each tiny layout of tests/cases/mask_layouts.py differs
# from its reference in one way, and the comparison must let the metal changes through, stop on the
# others with the layer named and give no verdict on an input it can't read. The driver must stop
# on a reference whose base layers differ, here the tiny one against this layout.
if [ -n "${HANDOFF_MASKS_AGAINST:-}" ]; then
  masks=$scratch/masks
  rm -rf "$masks"
  mkdir -p "$masks"
  if ! python3 tests/cases/mask_layouts.py "$masks"; then
    echo "FAILED mask layouts: the cases can't be written"
    exit 1
  fi
  compare() {
    python3 scripts/gds_layers.py "$masks/old.gds" "$@" --top $name --output "$case_dir/changed_masks.txt"
  }

  # Words: case name, expected text of its verdict, then the command and its arguments
  expect_pass() {
    label=$1
    verdict=$2
    shift 2
    log=$case_dir/check.log
    if ! "$@" > "$log" 2>&1; then
      echo "MISSED $label: the check failed on a change it allows"
      tail -5 "$log"
      missed=$((missed + 1))
    elif ! grep -q "$verdict" "$log"; then
      echo "MISSED $label: the check passed without '$verdict'"
      tail -5 "$log"
      missed=$((missed + 1))
    else
      echo "passed $label: $(grep -m1 "$verdict" "$log")"
    fi
  }

  mask_case() {
    case_dir=$scratch/$1
    rm -rf "$case_dir"
    mkdir -p "$case_dir"
  }

  mask_case masks_metal2
  expect_pass masks_metal2 "masks: 1 of 9 layers differ: Metal2.drawing (10/0)$" compare "$masks/metal2.gds" --metal-only

  mask_case masks_label
  expect_pass masks_label "masks: 1 of 9 layers differ: Metal2.text (10/25)$" compare "$masks/label.gds" --metal-only

  mask_case masks_via
  expect_pass masks_via "masks: 3 of 10 layers differ: Metal1.drawing (8/0), Metal2.drawing (10/0), Via1.drawing (19/0)$" \
    compare "$masks/via.gds" --metal-only

  mask_case masks_gatpoly
  expect_failure masks_gatpoly "FAULT GatPoly.drawing (5/0) differs" compare "$masks/gatpoly.gds" --metal-only

  mask_case masks_instance
  expect_failure masks_instance "FAULT Activ.drawing (1/0) differs" compare "$masks/instance.gds" --metal-only

  mask_case masks_mirror
  expect_failure masks_mirror "FAULT Activ.drawing (1/0) differs" compare "$masks/mirror.gds" --metal-only

  # Words: case name, expected text of its fault, then the new layout and further arguments
  expect_no_verdict() {
    label=$1
    fault=$2
    shift 2
    mask_case "$label"
    expect_failure "$label" "$fault" compare "$@" --metal-only
    if grep -q "^masks:" "$log"; then
      echo "MISSED $label: the check gave a verdict on an input it could not read"
      missed=$((missed + 1))
    fi
  }
  expect_no_verdict masks_top "other_top.gds has no cell $name" "$masks/other_top.gds"
  expect_no_verdict masks_missing "none.gds is missing" "$masks/none.gds"
  expect_no_verdict masks_layer_map "layer map .* can't be read" "$masks/metal2.gds" --layer-map "$masks/old.gds"

  mask_case masks_driver
  expect_failure masks_driver "FAULT Activ.drawing (1/0) differs" \
    env HANDOFF_SHIFT_IR="$shift_ir" HANDOFF_MASKS_AGAINST="$masks/old.gds" sh scripts/handoff.sh "$results" \
    "$case_dir/views" "$signoff"
  if [ -e "$case_dir/views/$name.gds" ]; then
    echo "MISSED masks_driver: the driver wrote the views after the comparison failed"
    missed=$((missed + 1))
  fi
fi

echo "$missed faults missed"
if [ $missed -ne 0 ]; then
  exit 1
fi
rm -rf "$scratch"
