# SPARE CELLS
# The spares stand before the chains are stitched, so that the spare flops join a chain of their group.
source [file join [file dirname [info script]] spare_cells.tcl]

# RELEASE 1.0 STEPS
source $::env(FLOW_DIR)/scripts/post_global_place.tcl
# The chains again in rows, so that no link goes round a macro
source [file join [file dirname [info script]] scan_order.tcl]
source [file join [file dirname [info script]] capture_buffers.tcl]
