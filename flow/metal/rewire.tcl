# SESSION
set_thread_count [expr {min($::env(NUM_CORES), 8)}]
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
file mkdir $::env(ECO_WORK)

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  error "net [$net getName] has no driving cell"
}

proc term_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$term getNet]
}

# REGISTER FILE GATES
# One clock gate for each shift group, all four on one enable
set gates {}
foreach inst [$block getInsts] {
  if {[string match "u_regs.u_access_gate.u_cell*" [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 4} {
  error "expected the 4 clock gates of u_regs.u_access_gate, found [llength $gates]"
}
set old_enable [term_net [lindex $gates 0] GATE]
foreach gate $gates {
  if {[term_net $gate GATE] ne $old_enable} {
    error "the gates of u_regs.u_access_gate do not share one enable"
  }
}
set enable_driver [driver $old_enable]
if {[llength [$old_enable getITerms]] != 5} {
  error "enable net [$old_enable getName] has loads besides the four gates"
}

set acknowledge_flops {}
foreach inst [$block getInsts] {
  if {[string match {u_regs.acknowledge$*} [$inst getName]]} {
    lappend acknowledge_flops $inst
  }
}
if {[llength $acknowledge_flops] != 1} {
  error "expected one u_regs.acknowledge flop, found [llength $acknowledge_flops]"
}
set acknowledge [term_net [lindex $acknowledge_flops 0] Q]

# SPARE MUX
# The nearest free 2:1 mux to the gates, with every input on a tie cell and its output open
set sum_x 0.0
set sum_y 0.0
foreach gate $gates {
  lassign [centre $gate] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set target [list [expr {$sum_x / 4}] [expr {$sum_y / 4}]]
set spare NULL
set best 0
foreach inst [$block getInsts] {
  if {![string match "spare_*_mux2_*" [$inst getName]]} {
    continue
  }
  if {[[$inst findITerm X] getNet] ne "NULL"} {
    continue
  }
  set tied 1
  foreach pin {A0 A1 S} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ![string match "*tielo*" [[[[driver $net] getInst] getMaster] getName]]} {
      set tied 0
    }
  }
  if {!$tied} {
    continue
  }
  lassign [centre $inst] x y
  set gap [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
  if {$spare eq "NULL" || $gap < $best} {
    set spare $inst
    set best $gap
  }
}
if {$spare eq "NULL"} {
  error "no free spare mux is left"
}
set ties [lsort -unique [list [[$spare findITerm A0] getNet] [[$spare findITerm S] getNet]]]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "Spare: %s, %.1f um from the gates' centre" [$spare getName] [expr {$best / $dbu}]]
puts "Old enable: [$old_enable getName] from [[$enable_driver getInst] getName]"
puts "Acknowledge: [$acknowledge getName]"

# REWIRING
# The mux passes the old enable while the acknowledge is low and gives its tied A1 while it is high.
global_route -start_incremental
set new_enable [odb::dbNet_create $block eco2_file_clock_enable]
$spare setDoNotTouch 0
[$spare findITerm A0] disconnect
[$spare findITerm A0] connect $old_enable
[$spare findITerm S] disconnect
[$spare findITerm S] connect $acknowledge
[$spare findITerm X] connect $new_enable
foreach gate $gates {
  [$gate findITerm GATE] disconnect
  [$gate findITerm GATE] connect $new_enable
}
$spare setDoNotTouch 1

# ROUTING
# Only the nets whose pins changed lose their wires, and the router puts them back.
set changed [list $old_enable $acknowledge {*}$ties $new_enable]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "Net routed again: [$net getName], [llength [$net getITerms]] pins"
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_WORK)/rewire.drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
# The ECO may not add diodes, so a violation stops it.
set violations [check_antennas]
puts "Antenna check: $violations nets"
if {$violations != 0} {
  error "antenna violations after the rewiring, and no diode may be added"
}
check_placement
write_db $::env(ECO_OUTPUT)

# SPARE CELL LIST
# The used mux leaves the list of release 1.2.
set input [open $::env(ECO_SPARES_IN)]
set output [open $::env(ECO_SPARES_OUT) w]
set used [$spare getName]
while {[gets $input line] >= 0} {
  if {[lindex $line 0] eq $used} {
    continue
  }
  if {[regexp {^# (\d+) cells in} $line -> count]} {
    regsub {^# \d+ cells} $line "# [expr {$count - 1}] cells" line
  }
  puts $output $line
}
puts $output "# Used in release 1.3: $used (the register file's gate enable), so it is left out above"
close $input
close $output
