# ROUND
# A call works on one mode at one corner, since generated clocks take their
# latency from one corner only when a single corner is loaded, as at sign-off.
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set repair $::env(ECO_REPAIR)
set work $::env(ECO_WORK)
file mkdir $work

# SESSION
set_thread_count [expr {min($::env(NUM_CORES), 8)}]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# PARASITICS
# Extraction keeps the via resistance of the technology LEF, so setRC.tcl,
# which lowers it for the estimates, is sourced only after it. Capacitance is
# scaled as in the sign-off's corner parasitics (max C at slow, min at fast).
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set capacitance_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]

set via_resistance {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    dict set via_resistance $layer [$layer getResistance]
  }
}

proc load_parasitics {} {
  set spef $::work/$::mode.$::corner.spef
  dict for {layer ohms} $::via_resistance {
    $layer setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rules
  write_spef $spef.raw
  set input [open $spef.raw]
  set output [open $spef w]
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT ([0-9.eE+-]+) (\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $::capacitance_scale}] $unit"
      puts $output $line
      fcopy $input $output
      break
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $spef.raw
  read_spef $spef
  file delete $spef
}

load_parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
# The mode's SDC sources its parts from the project root, and its port budgets
# follow the built tree.
set ::clock_tree_built 1
read_sdc flow/sdc/$mode.sdc
set_propagated_clock [all_clocks]

# Endpoints under a slack, worst first
proc misses {side margin} {
  set found {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    lappend found [list [get_full_name [get_property $end endpoint]] \
      [get_full_name [get_property $end startpoint]] [get_property $end slack]]
  }
  return $found
}

proc report_misses {title side margin} {
  set found [misses $side $margin]
  puts [format "%s: %d endpoints under %.3f ns" $title [llength $found] $margin]
  foreach miss [lrange $found 0 9] {
    lassign $miss endpoint startpoint slack
    puts [format "  %8.3f  %s from %s" $slack $endpoint $startpoint]
  }
  return $found
}

# Signal nets as their pins, with each cell's master and place, to find what
# an edit changed
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend names [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

puts "ECO round: $mode at $corner, $repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# EDITS
# Every cell that was placed before the edits is locked while the new and
# resized ones are legalized, then set free again.
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set pins_before [net_pins]
remove_fillers
global_route -start_incremental

if {$repair eq "setup"} {
  set margin $::env(ECO_SETUP_MARGIN)
  report_misses "Setup before repair" max $margin
  repair_timing -setup -setup_margin $margin -skip_cell_moves -skip_placing_again -skip_last_gasp
} else {
  # Hold pads
  # Each endpoint under the hold margin gets a delay cell in front of it. An
  # output port is padded ahead of its port buffer, which stays at the pin.
  # The smallest delay cell that covers the miss is kept, and if the largest
  # does not, another pad follows. Pads are dont_touch so that later rounds
  # of setup repair keep them.
  # Paths from input ports are held to a wider margin. Their clock counts
  # from a reference pin, whose latency this session takes late where sign-off
  # takes it early in a hold check, so hold from an input reads about 0.1 ns
  # better here than at sign-off (scan_in[12] in run 31).
  set margin $::env(ECO_HOLD_MARGIN)
  set input_margin $::env(ECO_INPUT_HOLD_MARGIN)
  set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set pads 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set found {}
    foreach miss [misses min [expr {max($margin, $input_margin)}]] {
      lassign $miss endpoint startpoint slack
      if {[$block findBTerm $startpoint] ne "NULL" && [[$block findBTerm $startpoint] getIoType] eq "INPUT"} {
        set wanted $input_margin
      } else {
        set wanted $margin
      }
      if {$slack < $wanted} {
        lappend found [list $endpoint $wanted]
      }
    }
    puts "Hold, pass $pass: [llength $found] endpoints under their margin"
    if {$found eq {}} {
      break
    }
    foreach miss $found {
      lassign $miss endpoint wanted
      set port [$block findBTerm $endpoint]
      if {$port ne "NULL"} {
        set driver {}
        foreach term [[$port getNet] getITerms] {
          if {[$term isOutputSignal]} {
            set driver [$term getInst]
          }
        }
        if {$driver eq {} || [$driver findITerm A] eq "NULL"} {
          error "output $endpoint has no port buffer to pad ahead of"
        }
        set load "[$driver getName]/A"
      } else {
        set load $endpoint
      }
      if {[get_property [get_pins $load] slack_min] >= $wanted} {
        continue
      }
      set pad [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $load] \
        -buffer_name eco_hold -net_name eco_hold_net]
      incr pads
      foreach cell [lrange $delay_cells 1 end] {
        if {[get_property [get_pins $load] slack_min] >= $wanted} {
          break
        }
        replace_cell $pad $cell
      }
      set_dont_touch $pad
      puts [format "  pad %s (%s) before %s, slack now %.3f ns" [get_full_name $pad] \
        [[[$block findInst [get_full_name $pad]] getMaster] getName] $load \
        [expr {[get_property [get_pins $load] slack_min]}]]
    }
  }
  puts "Hold pads inserted: $pads"
}

# LEGALIZATION
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set moving 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
    incr moving
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Only nets whose pins changed lose their wires and are routed again.
set pins_after [net_pins]
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $pins_after $name] && (![dict exists $pins_before $name]
      || [dict get $pins_before $name] ne [dict get $pins_after $name])} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "Cells new or resized: $moving, nets routed again: $changed"
global_route -end_incremental
detailed_route -output_drc $work/$mode.$corner.drc.rpt -droute_end_iter 64 -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
load_parasitics
report_misses "Setup after the round" max 0.0
report_misses "Hold after the round" min 0.0
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $::env(ECO_OUTPUT)
