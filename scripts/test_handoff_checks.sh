#!/bin/sh
# Words: a hand-off folder whose checks passed, a scratch folder.
# Each check of the hand-off must fail on a copy of the views with one fault put in.
set -u
good=$(readlink -f "$1")
scratch=$2
name=kiowa_dbf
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
  if env HANDOFF_DIR="$case_dir" HANDOFF_LOGS="$case_dir/logs" "$@" $LAYOUT_RUN -threads 4 "$script" > "$log" 2>&1; then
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
{ cat "$good/${name}_func.sdc"; echo "source flow/sdc/boundary.sdc"; } > "$case_dir/${name}_func.sdc"
expect_fault sdc_source "sources another file" flow/scripts/handoff_check_netlist.tcl HANDOFF_MODE=func

echo "$missed faults missed"
if [ $missed -ne 0 ]; then
  exit 1
fi
rm -rf "$scratch"
