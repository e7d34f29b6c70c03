#!/bin/sh
# Paths into the register file's four GATE pins (u_regs.u_access_gate), before and after the
# release 1.3 metal ECO: setup at the slow corner and hold at the fast one, each corner in a layout
# session of its own, from each layout's final database and SPEF with the grade's func constraints.
# Then the script's own test: a corner name it does not know and a database that is not there must
# both end in GATE PATHS FAIL, or this stops.
#
# Usage: gate_paths.sh OUT SDC LABEL:RESULTS [LABEL:RESULTS ...]
# LAYOUT_RUN is the layout tool's command line, as tools/tools.mk gives it.
set -u
: "${LAYOUT_RUN:?LAYOUT_RUN must name the layout tool}"
[ $# -ge 3 ] || { echo "usage: gate_paths.sh OUT SDC LABEL:RESULTS ..." >&2; exit 2; }
out=$1; sdc=$2; shift 2
mkdir -p "$out"
summary=$out/gate_paths.txt
: > "$summary"
status=0

run() {
  # run LABEL CORNER RESULTS LOG
  GATE_LABEL=$1 GATE_CORNER=$2 GATE_DATABASE=$3/6_final.odb GATE_SPEF=$3/6_final.spef GATE_SDC=$sdc \
    $LAYOUT_RUN scripts/gate_enable_paths.tcl > "$4" 2>&1
}

for pair in "$@"; do
  label=${pair%%:*}; results=${pair#*:}
  for corner in slow fast; do
    log=$out/${label}_$corner.log
    for file in "$results/6_final.odb" "$results/6_final.spef"; do
      [ -s "$file" ] || { echo "GATE PATHS FAIL: $label: $file missing" | tee -a "$summary"; status=1; continue 2; }
    done
    if run "$label" "$corner" "$results" "$log" && line=$(grep -E "^$label $corner (max|min) slack -?[0-9.]+ ns from " "$log"); then
      echo "$line" >> "$summary"
    else
      echo "GATE PATHS FAIL: $label $corner: no slack line ($log)" | tee -a "$summary"
      grep "GATE PATHS FAIL" "$log" | tee -a "$summary"
      status=1
    fi
  done
done

# The script's test on bad inputs, with the first layout given
results=${1#*:}
if run bad typ "$results" "$out/bad_corner.log" || ! grep -q "GATE PATHS FAIL: bad: GATE_CORNER" "$out/bad_corner.log"; then
  echo "GATE PATHS FAIL: an unknown corner did not fail" | tee -a "$summary"; status=1
else
  echo "test: unknown corner failed as it should" >> "$summary"
fi
if run bad slow "$out/no_such_layout" "$out/bad_database.log" || ! grep -q "GATE PATHS FAIL: bad: database not read" "$out/bad_database.log"; then
  echo "GATE PATHS FAIL: a missing database did not fail" | tee -a "$summary"; status=1
else
  echo "test: missing database failed as it should" >> "$summary"
fi

cat "$summary"
[ $status -eq 0 ] && echo "GATE PATHS PASS" || echo "GATE PATHS FAIL"
exit $status
