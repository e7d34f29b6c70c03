# The round script of release 1.0 reads the mode's constraints as flow/sdc/MODE.sdc from the
# working folder. The grade's rounds run it from a folder in which that name holds the grade's.
cd $::env(GRADE_SDC_ROOT)
source $::env(FLOW_DIR)/scripts/eco_timing.tcl
