#!/bin/sh
# Words: the layout's results folder, the hand-off folder, the sign-off folder of the same layout.
# LAYOUT_RUN is the layout tool's command line, as tools/tools.mk gives it, and HANDOFF_SHIFT_IR
# the output folder of the shift IR check. HANDOFF_SDC_DIR and HANDOFF_CORE_CLK_PERIOD give the
# layout's mode constraints and core_clk period, flow/sdc and 8.333 ns unless set, and
# HANDOFF_SPARE_CELLS=1 requires the layout's spare cell list. HANDOFF_MASKS_AGAINST names the GDS
# of the release that a metal-only change starts from.
set -u
layout=$1
out=$2
signoff=$3
shift_ir=${HANDOFF_SHIFT_IR:-build/checks/ir}
sdc_dir=${HANDOFF_SDC_DIR:-flow/sdc}
name=kiowa_dbf
: "${LAYOUT_RUN:?LAYOUT_RUN must name the layout tool}"
: "${FLOW_HOME:?FLOW_HOME must name the stock flow}"

export DESIGN_NAME=$name
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
export HANDOFF_DATABASE=$layout/6_final.odb
export HANDOFF_DIR=$out
export HANDOFF_LOGS=$out/logs
export HANDOFF_SDC_DIR=$sdc_dir
export HANDOFF_CORE_CLK_PERIOD=${HANDOFF_CORE_CLK_PERIOD:-8.333}
threads=${HANDOFF_THREADS:-4}

mkdir -p "$HANDOFF_LOGS"
rm -f "$out/$name".* "$out/${name}_"* "$HANDOFF_LOGS"/*
rm -rf "$out/timing" "$out/ir"

session() {
  log=$HANDOFF_LOGS/$1.log
  shift
  if ! $LAYOUT_RUN -threads "$threads" "$@" > "$log" 2>&1; then
    tail -20 "$log"
    echo "FAILED $(basename "$log" .log)"
    return 1
  fi
  grep -E "^(func|shift|capture|slow|typ|fast|abstract|timing views|constraints of|parasitics|Netlist|L obstructed|pins|FAULT)" "$log" || true
}

# Words: log name, script and its arguments
own() {
  log=$HANDOFF_LOGS/$1.log
  shift
  python3 "$@" > "$log" 2>&1
  status=$?
  cat "$log"
  return $status
}

echo "constraints from $sdc_dir, core_clk at $HANDOFF_CORE_CLK_PERIOD ns"

# SPARE CELLS
# Releases 1.0 and 1.1 have none, so their layouts hold no list.
spare=$layout/spare_cells.txt
if [ "${HANDOFF_SPARE_CELLS:-0}" = 1 ] && [ ! -s "$spare" ]; then
  echo "FAULT $spare is missing or empty, and this layout must list its spare cells"
  echo "FAILED spare cells"
  exit 1
fi
if [ -f "$spare" ]; then
  cp "$spare" "$out/${name}_spare_cells.txt" || exit 1
  echo "spare cells: $(grep -c . "$spare") lines from $spare"
else
  echo "spare cells: none listed in $layout, and none required"
fi

# CHANGED MASKS
# Only metal and via layers may differ from the GDS of the release that a metal-only change starts
# from. The table of changed masks is kept in the views, and a base layer that differs stops the
# hand-off before the layout's views are written.
if [ -n "${HANDOFF_MASKS_AGAINST:-}" ]; then
  if ! own masks scripts/gds_layers.py "$HANDOFF_MASKS_AGAINST" "$layout/6_final.gds" --top $name --metal-only \
    --output "$out/${name}_changed_masks.txt"; then
    echo "FAILED changed masks"
    exit 1
  fi
fi

# VIEWS
cp "$layout/6_final.gds" "$out/$name.gds" || exit 1
cp "$layout/scan_chains.txt" "$out/${name}_scan_chains.txt" || exit 1
session layout flow/scripts/handoff_layout.tcl || exit 1
for corner in slow typ fast; do
  HANDOFF_CORNER=$corner session timing_$corner flow/scripts/handoff_timing.tcl || exit 1
done
for mode in func shift capture; do
  HANDOFF_MODE=$mode session sdc_$mode flow/scripts/handoff_sdc.tcl || exit 1
done
own scan scripts/handoff_scan.py write --netlist "$out/$name.v" --chains "$layout/scan_chains.txt" \
  --sdc-dir "$sdc_dir" --output "$out/${name}_scan.txt" || exit 1

# SIGN-OFF REPORTS
# Timing and IR come from the sign-off run of this layout and the shift IR check, never timed again here.
own reports scripts/handoff_signoff.py --signoff "$signoff" --results "$layout" --shift-ir "$shift_ir" \
  --taps "$HANDOFF_LOGS/supply_taps.txt" --out "$out" || exit 1

# CHECKS
failed=0
session check_lef flow/scripts/handoff_check_lef.tcl || failed=$((failed + 1))
session check_timing flow/scripts/handoff_check_timing.tcl || failed=$((failed + 1))
for corner in slow typ fast; do
  if HANDOFF_CORNER=$corner session flat_$corner flow/scripts/handoff_check_arcs.tcl; then
    own check_arcs_$corner scripts/handoff_arcs.py --view "$out/${name}_$corner.lib" \
      --flat "$HANDOFF_LOGS/arcs_$corner.txt" --corner $corner || failed=$((failed + 1))
  else
    failed=$((failed + 1))
  fi
done
own check_pins scripts/handoff_pins.py --pins "$out/${name}_pins.csv" --lef "$out/$name.lef" \
  --outline flow/scripts/outline.tcl || failed=$((failed + 1))
own check_scan scripts/handoff_scan.py check --netlist "$out/$name.v" --description "$out/${name}_scan.txt" \
  --handoff "$out" || failed=$((failed + 1))
for mode in func shift capture; do
  HANDOFF_MODE=$mode session check_$mode flow/scripts/handoff_check_netlist.tcl || failed=$((failed + 1))
done
echo "hand-off views in $out, $failed checks failed"
test $failed -eq 0
