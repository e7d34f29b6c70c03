# Register file gate enable, before and after the release 1.3 ECO
# Worst slack into the GATE pins of u_regs.u_access_gate at one corner a session, with the func
# constraints, propagated clocks and the final SPEF of that corner's RC. Setup is read at the slow
# corner and hold at the fast one. Environment: GATE_CORNER (slow or fast), GATE_DATABASE,
# GATE_SDC, GATE_SPEF, GATE_LABEL.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(GATE_CORNER)
set label $::env(GATE_LABEL)

proc fail {message} {
  puts "GATE PATHS FAIL: $::label: $message"
  exit 1
}

# The kit's SRAM views stop at -55 C for the fast corner.
switch $corner {
  slow { set cells slow_1p08V_125C; set macros slow_1p08V_125C; set check max }
  fast { set cells fast_1p32V_m40C; set macros fast_1p32V_m55C; set check min }
  default { fail "GATE_CORNER must be slow or fast" }
}
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $platform/lib/${macro}_$macros.lib
}
if {[catch {read_db $::env(GATE_DATABASE)} message]} {
  fail "database not read: $message"
}
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(GATE_SPEF)} message]} {
  fail "SPEF not read: $message"
}

# GATE PINS
set pins [get_pins u_regs.u_access_gate.u_cell_group*/GATE]
if {[llength $pins] != 4} {
  fail "expected 4 GATE pins, found [llength $pins]"
}
set paths [find_timing_paths -to $pins -path_delay $check -group_path_count 1]
if {[llength $paths] == 0} {
  fail "no $check path ends at a GATE pin"
}
set path [lindex $paths 0]
set start [get_full_name [get_property $path startpoint]]
set end [get_full_name [get_property $path endpoint]]
puts [format "%s %s %s slack %.3f ns from %s to %s" $label $corner $check [get_property $path slack] $start $end]
report_checks -to $pins -path_delay $check -fields {cap slew fanout} -format full_clock_expanded
