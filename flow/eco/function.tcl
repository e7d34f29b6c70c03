source [file join [file dirname [info script]] .. scripts scan_common.tcl]

# SESSION
set_thread_count [expr {min($::env(NUM_CORES), 8)}]
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PATCH)
file mkdir $::env(ECO_WORK)

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Where a net's signal comes from: its driving cell, else its port
proc net_source {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [centre [$term getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  error "net [$net getName] has no source"
}

proc find_inst {name} {
  set inst [$::block findInst [string map {"[" "\\[" "]" "\\]"} $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the layout"
  }
  return $net
}

# The constraints allow eight loads on a net, clock and scan enable nets included
set max_fanout 8
proc loads {net} {
  set count 0
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

# Signal nets as their pins, to find the nets that the patch touched
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend names [list [$inst getName] [[$term getMTerm] getName] [$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins]
remove_fillers
global_route -start_incremental

# NEW CELLS
# Registers are created as the scan flops of their masters. Connections to layout nets wait until
# the cells have a place, because each such net may have many equal copies behind buffers.
set new_insts {}
set waiting {}
set clock_pins {}
set new_nets {}
proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    dict set ::new_nets $name $net
  }
  return $net
}

foreach cell $eco_cells {
  lassign $cell name master kind pins
  if {$kind eq "register"} {
    set master [dict get $::kiowa_scan_masters $master]
  }
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    error "no cell $master"
  }
  # Brackets are escaped in the database's names of the netlist's instances, so new ones follow suit
  set inst [odb::dbInst_create $block $master_object [string map {"[" "\\[" "]" "\\]"} $name]]
  lappend new_insts $inst
  foreach {pin value} $pins {
    lassign $value source argument
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    switch $source {
      new     { $iterm connect [new_net $argument] }
      layout  { lappend waiting [list $iterm $argument] }
      clock   { lappend clock_pins $iterm }
    }
  }
}

# CHANGED REGISTER PINS
set endpoint_insts {}
foreach endpoint $eco_endpoints {
  lassign $endpoint target name pin value
  lassign $value source argument
  if {$target eq "port"} {
    error "output $name changes; the patch handles registers only"
  }
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "register $name is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  switch $source {
    new    { $iterm connect [new_net $argument] }
    layout { lappend waiting [list $iterm $argument] }
  }
  lappend endpoint_insts $inst
}

# DEAD GATES
set swept 0
set emptied {}
foreach name $eco_dead {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "gate $name to sweep is not in the layout"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend emptied $net
    }
  }
  odb::dbInst_destroy $inst
  incr swept
}
set nets_removed 0
foreach net [lsort -unique $emptied] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr nets_removed
  }
}
puts "ECO patch: [llength $new_insts] cells added, [llength $endpoint_insts] register pins rewired, $swept gates swept, $nets_removed nets removed"

# FIRST PLACES
# Each new cell starts at the mean of the cells it connects to, placed ones held where they are and
# new ones at their last estimate, so that a cone spreads between its registers.
set position {}
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
foreach inst $new_insts {
  dict set position [$inst getName] $middle
}

proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach term [$net getITerms] {
      set other [$term getInst]
      if {$other eq $inst} {
        continue
      }
      if {[dict exists $::position [$other getName]]} {
        lappend points [dict get $::position [$other getName]]
      } else {
        lappend points [centre $other]
      }
    }
  }
  return $points
}

# The nearest source among a layout net's equal copies
set source_of {}
proc cached_source {name} {
  if {![dict exists $::source_of $name]} {
    dict set ::source_of $name [net_source [find_net $name]]
  }
  return [dict get $::source_of $name]
}

# With room set, a copy that already has eight loads is taken only if every copy has.
proc nearest_net {names point {room 0}} {
  set best ""
  set best_distance 0
  foreach pass {1 0} {
    foreach name $names {
      set net [find_net $name]
      if {$room && $pass && [loads $net] >= $::max_fanout} {
        continue
      }
      set here [distance [cached_source $name] $point]
      if {$best eq "" || $here < $best_distance} {
        set best $net
        set best_distance $here
      }
    }
    if {$best ne "" || !$room} {
      break
    }
  }
  return $best
}

for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_insts {
    set points [neighbours $inst]
    foreach item $waiting {
      lassign $item iterm names
      if {[$iterm getInst] eq $inst} {
        lappend points [cached_source [[nearest_net $names [dict get $position [$inst getName]]] getName]]
      }
    }
    if {$points eq {}} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set position [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

set touched [dict values $new_nets]
foreach item $waiting {
  lassign $item iterm names
  set inst [$iterm getInst]
  if {[dict exists $position [$inst getName]]} {
    set point [dict get $position [$inst getName]]
  } else {
    set point [centre $inst]
  }
  set net [nearest_net $names $point 1]
  $iterm connect $net
  lappend touched $net
}
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# FANOUT
# A net that the patch left with more than eight loads gets a buffer for each group of eight loads,
# taken in order along x, so that its driver sees one load a group.
set buffers 0
foreach net [lsort -unique $touched] {
  if {[loads $net] <= $max_fanout} {
    continue
  }
  set pins {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      set inst [$term getInst]
      lassign [centre $inst] x y
      lappend pins [list $x $y "[$inst getName]/[[$term getMTerm] getName]"]
    }
  }
  set pins [lsort -real -index 0 $pins]
  for {set first 0} {$first < [llength $pins]} {incr first $max_fanout} {
    set group {}
    foreach item [lrange $pins $first [expr {$first + $max_fanout - 1}]] {
      lappend group [get_pins [lindex $item 2]]
    }
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $group -buffer_name eco1_fanout -net_name eco1_fanout_net]
    lappend new_insts [$block findInst [get_full_name $buffer]]
    incr buffers
  }
}
puts "Fanout: $buffers buffers added"

# LEGALIZATION
# Every cell of the released layout is locked, so only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_insts {
  if {![dict exists $position [$inst getName]]} {
    continue
  }
  set wanted [dict get $position [$inst getName]]
  set moved [distance [centre $inst] $wanted]
  if {$moved > 50000} {
    puts [format "Note: %s placed %.1f um from its first place" [$inst getName] [expr {$moved / 1000.0}]]
  }
}

# CLOCK, SCAN ENABLE AND CHAINS
# Once placed, a new flop joins the leaf clock net of the nearest flop that runs on a group clock
# without a clock gate, on a leaf that has room for one more load and no other new flop, and takes
# that flop's group. It goes into that flop's chain just ahead of it. Its scan enable comes from the
# nearest scan enable net with room.
set chains {}
set chain_heads {}
set chain_of {}
set input [open $::env(ECO_CHAINS_IN)]
set chain -1
while {[gets $input line] >= 0} {
  if {[regexp {^chain (\d+) group (\d+)} $line -> chain group]} {
    dict set chains $chain {}
    dict set chain_heads $chain $line
    continue
  }
  set name [string trim $line]
  dict lappend chains $chain $name
  dict set chain_of $name $chain
}
close $input

set candidates {}
foreach inst [$block getInsts] {
  if {![dict exists $chain_of [$inst getName]]} {
    continue
  }
  set root [kiowa_clock_root [$inst findITerm CLK]]
  if {[lindex $root 0] eq "group" && [lindex $root 2] eq {}} {
    lappend candidates [list $inst [centre $inst] [lindex $root 1]]
  }
}

set inserted {}
set leaves_taken {}
foreach clock_iterm $clock_pins {
  set inst [$clock_iterm getInst]
  set here [centre $inst]
  set best {}
  foreach candidate $candidates {
    set leaf [[[lindex $candidate 0] findITerm CLK] getNet]
    if {[loads $leaf] >= $max_fanout || [dict exists $leaves_taken [$leaf getName]]} {
      continue
    }
    set gap [distance [lindex $candidate 1] $here]
    if {$best eq {} || $gap < [lindex $best 1]} {
      set best [list [lindex $candidate 0] $gap [lindex $candidate 2]]
    }
  }
  if {$best eq {}} {
    error "no leaf clock net has room for [$inst getName]"
  }
  lassign $best neighbour gap group
  set leaf [[$neighbour findITerm CLK] getNet]
  dict set leaves_taken [$leaf getName] 1
  $clock_iterm connect $leaf

  set enable {}
  set enable_gap 0
  foreach candidate $candidates {
    set net [[[lindex $candidate 0] findITerm SCE] getNet]
    if {[loads $net] >= $max_fanout} {
      continue
    }
    set gap_here [distance [lindex $candidate 1] $here]
    if {$enable eq {} || $gap_here < $enable_gap} {
      set enable $net
      set enable_gap $gap_here
    }
  }
  if {$enable eq {}} {
    error "no scan enable net has room for [$inst getName]"
  }
  [$inst findITerm SCE] connect $enable

  set neighbour_scan [$neighbour findITerm SCD]
  set scan_net [$neighbour_scan getNet]
  [$inst findITerm SCD] connect $scan_net
  $neighbour_scan disconnect
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [new_net "[$inst getName]_scan_q"]
    [$inst findITerm Q] connect $output
  }
  $neighbour_scan connect $output

  set chain [dict get $chain_of [$neighbour getName]]
  set members [dict get $chains $chain]
  set index [lsearch -exact $members [$neighbour getName]]
  dict set chains $chain [linsert $members $index [$inst getName]]
  dict set chain_of [$inst getName] $chain
  lappend inserted [list [$inst getName] $chain $group [$neighbour getName] [expr {$gap / 1000.0}]]
}

foreach clock_iterm $clock_pins {
  set net [[[$clock_iterm getInst] findITerm Q] getNet]
  if {[loads $net] > $max_fanout} {
    error "[$net getName] has [loads $net] loads after the scan connection"
  }
}

set output [open $::env(ECO_CHAINS_OUT) w]
dict for {chain members} $chains {
  regsub {length \d+} [dict get $chain_heads $chain] "length [llength $members]" head
  puts $output $head
  foreach name $members {
    puts $output "  $name"
  }
}
close $output
foreach item $inserted {
  lassign $item name chain group neighbour gap
  puts [format "Scan: %s on chain %d (group %d) ahead of %s, %.1f um away" $name $chain $group $neighbour $gap]
}

# ROUTING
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
puts "Nets routed again: $changed"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_WORK)/function.drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
# Rerouted nets can break the antenna rules again, so diodes are added and the router runs again.
for {set round 0} {$round < 3} {incr round} {
  set violations [check_antennas]
  puts "Antenna check, round $round: $violations nets"
  if {$violations == 0} {
    break
  }
  repair_antennas
  detailed_route -output_drc $::env(ECO_WORK)/antenna.drc.rpt -droute_end_iter 64 -verbose 1
}
if {$violations != 0} {
  error "antenna violations remain after three rounds"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
