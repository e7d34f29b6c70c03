source [file join [file dirname [info script]] handoff_common.tcl]

set mode $::env(HANDOFF_MODE)
set name $::env(DESIGN_NAME)
set folder $::env(HANDOFF_DIR)
set faults {}

# NETLIST AND PARASITICS
# The netlist is linked from Liberty alone, as the chip's timer reads it.
set file [open $::env(HANDOFF_LOGS)/macros.txt]
set macros [read -nonewline $file]
close $file
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  read_corner_libraries $corner $macros $corner
}
read_verilog $folder/$name.v
link_design $name
read_spef $folder/${name}_nominal.spef

# A driver whose net has no load (an unread SRAM output) has no wire and so no parasitics. A spare
# gate's output is left open, with no net at all; that is allowed only for a cell in the views' list
# of spare cells, where the layout has one.
set spare_cells {}
set spare_list $folder/${name}_spare_cells.txt
if {[file exists $spare_list]} {
  set file [open $spare_list]
  foreach line [split [read -nonewline $file] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    dict set spare_cells [lindex $line 0] 1
  }
  close $file
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers\.\n(.*)Found ([0-9]+) partially} $annotation -> unannotated listed partial]} {
  error "report_parasitic_annotation gave no counts: $annotation"
}
set unloaded 0
set open_spares 0
foreach pin_name [split [string trim $listed] \n] {
  set pin [get_pins -quiet [string trim $pin_name]]
  if {![llength $pin]} {
    lappend faults "unannotated driver $pin_name not found"
    continue
  }
  # For a pin with no net the timer gives the object NULL, on which no pin stands.
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]} {
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $spare_cells $instance]} {
      incr unloaded
      incr open_spares
    } else {
      lappend faults "$pin_name has no net and is not a listed spare cell"
    }
    continue
  }
  set loads [expr {[llength [get_pins -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]]}]
  if {$loads} {
    lappend faults "$pin_name drives $loads loads and has no parasitics"
  } else {
    incr unloaded
  }
}
if {$unloaded != $unannotated || $partial != 0} {
  lappend faults "$unannotated drivers without parasitics, $unloaded of them unloaded, $partial in part"
}
puts "parasitics: $unannotated drivers without, $unloaded of them unloaded, $open_spares of those spare outputs with no net"

# CONSTRAINTS
set sdc $folder/${name}_$mode.sdc
set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*source\s} $text]} {
  lappend faults "$sdc sources another file"
}
read_sdc $sdc

# Every port must have the slack that the mode's own file gave on the database.
set file [open $::env(HANDOFF_LOGS)/${mode}_ports.txt]
set recorded [split [read -nonewline $file] \n]
close $file
set found [port_slacks]
if {[llength $found] != [llength $recorded]} {
  lappend faults "[llength $found] ports, [llength $recorded] recorded"
}
set differ 0
foreach now $found before $recorded {
  if {[lindex $now 0] ne [lindex $before 0]} {
    lappend faults "port [lindex $now 0] here where [lindex $before 0] is recorded"
    break
  }
  foreach a [lrange $now 1 2] b [lrange $before 1 2] {
    if {$a ne $b && !([string is double -strict $a] && [string is double -strict $b] && abs($a - $b) < 0.001)} {
      incr differ
      if {$differ <= 10} {
        lappend faults "port slack [lindex $now 0]: $a here, $b recorded"
      }
    }
  }
}
if {$differ > 10} {
  lappend faults "[expr {$differ - 10}] more port slacks differ"
}
foreach corner $corners {
  puts "$mode $corner: worst setup [format %.3f [worst_slack -max -scene $corner]] ns, hold [format %.3f [worst_slack -min -scene $corner]] ns"
}

foreach fault $faults {
  puts "FAULT $fault"
}
if {[llength $faults]} {
  error "$mode: [llength $faults] faults in the netlist, parasitics or constraints"
}
puts "constraints of $mode pass: [llength $found] ports as recorded, every loaded driver annotated, the file stands alone"
