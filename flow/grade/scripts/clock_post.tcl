# RELEASE 1.0 STEPS
source $::env(FLOW_DIR)/scripts/clock_post.tcl

# CAPTURE SKEW
source [file join [file dirname [info script]] capture_skew.tcl]
