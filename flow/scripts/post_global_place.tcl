# STRIP CHANNELS OPEN AGAIN
# The channels' density caps only keep global placement out of them; the
# legalizer would push the capture rows out as well.
set block [ord::get_db_block]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend columns [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set released 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach column [lsort -unique $columns] {
    if {[$box xMin] >= [lindex $column 0] && [$box xMax] <= [lindex $column 1]} {
      odb::dbBlockage_destroy $blockage
      incr released
      break
    }
  }
}
if {$released != 4} {
  error "expected 4 strip channel caps, found $released"
}

# STREET OPEN AGAIN
# The legalizer takes a density cap for a full blockage. It emptied the street
# (1,081 cells after global placement in run 32) into the street's north end.
set opened 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr opened
  }
}
if {$opened != 1} {
  error "expected the street's cap, found $opened"
}

source [file join [file dirname [info script]] return_register.tcl]
source [file join [file dirname [info script]] capture_rows.tcl]
source [file join [file dirname [info script]] pin_ties.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
