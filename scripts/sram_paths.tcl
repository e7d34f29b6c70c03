# SRAM paths, placed against routed (design review G-3)
# Worst setup slack at the slow corner of the paths into the SRAMs' inputs and of the reads from
# their outputs, on one database a session. Placed: the layout constraints, whose SRAM clock pins
# carry the branch's planned advance as latency, ideal clocks and placement's wire estimates.
# Routed: the func constraints with the tree built, propagated clocks and the flow's final SPEF.
# Environment: SRAM_STAGE (placed or routed), SRAM_DATABASE, SRAM_SDC, SRAM_SPEF (routed only).
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stage $::env(SRAM_STAGE)

proc fail {message} {
  puts "SRAM PATHS FAIL: $::stage: $message"
  exit 1
}

if {$stage ni {placed routed}} {
  fail "SRAM_STAGE must be placed or routed"
}
foreach library {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C
                 RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C} {
  read_liberty $platform/lib/$library.lib
}
if {[catch {read_db $::env(SRAM_DATABASE)} message]} {
  fail "database not read: $message"
}

# Every cell must be placed, and a routed database must have its wires.
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced cells not placed"
}

if {$stage eq "placed"} {
  read_sdc $::env(SRAM_SDC)
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc $::env(SRAM_SDC)
  set_propagated_clock [all_clocks]
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed == 0} {
    fail "no net has wires"
  }
  if {[catch {read_spef $::env(SRAM_SPEF)} message]} {
    fail "SPEF not read: $message"
  }
}

# MACRO PINS
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macros] != 12} {
  fail "[llength $macros] macros found, 12 expected"
}
set inputs [get_pins -of_objects $macros -filter "direction == input && name != A_CLK"]
set outputs [get_pins -of_objects $macros -filter "direction == output"]

# The worst path of a kind, as slack, endpoint and start point
proc worst {kind args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    fail "no $kind path timed"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {$slack eq "" || ![string is double $slack]} {
    fail "$kind path has no slack"
  }
  puts [format "%s %s %.3f ns, from %s to %s" $::stage $kind $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

worst input -to $inputs
worst read -through $outputs
