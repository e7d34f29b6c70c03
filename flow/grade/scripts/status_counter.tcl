# PAIR COUNTER BY THE REFERENCE PORT
# The writer's pair counter counts accepted reference beats, and only the
# register file reads it. Placed by its reader in the northwest, it left
# ref_ready a 1 mm wire through its increment logic, which missed setup by
# 0.037 ns at 7.407 ns (run 89). The counter and the gates that feed only it
# move beside the writer's port register; the register file's read of the
# count is a bounded crossing with room for the wire.
set block [ord::get_db_block]
set anchor [$block findInst {u_filter.u_writer.ref_valid$_DFFE_PP0P_}]
if {$anchor eq "NULL"} {
  error "no reference port register u_filter.u_writer.ref_valid"
}
set cone {}
foreach inst [$block getInsts] {
  if {[string match {u_filter.u_writer.pair_count\\\[*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend cone $inst
  }
}
if {[llength $cone] != 16} {
  error "expected 16 pair counter flops, found [llength $cone]"
}

# Gates whose every load is already in the cone, up to eight levels back
set frontier $cone
for {set level 0} {$level < 8 && [llength $frontier] > 0} {incr level} {
  set next {}
  foreach cell $frontier {
    foreach term [$cell getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      set driver ""
      set exclusive 1
      foreach other [[$term getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        } elseif {[lsearch -exact $cone [$other getInst]] < 0} {
          set exclusive 0
        }
      }
      if {$driver eq "" || !$exclusive || [lsearch -exact $cone $driver] >= 0} {
        continue
      }
      if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock] || [$driver isDoNotTouch]} {
        continue
      }
      lappend cone $driver
      lappend next $driver
    }
  }
  set frontier $next
}

lassign [$anchor getLocation] x y
foreach inst $cone {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "Pair counter: [llength $cone] cells moved beside the reference port register"
