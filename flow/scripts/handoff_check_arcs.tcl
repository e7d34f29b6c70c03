source [file join [file dirname [info script]] handoff_common.tcl]

set corner $::env(HANDOFF_CORNER)
set name $::env(DESIGN_NAME)
set folder $::env(HANDOFF_DIR)

# FLAT DESIGN OF ONE CORNER
# The hand-off netlist and SPEF are timed here as the view of this corner was written, so that
# every input's setup and hold, referred to the block's clock pin, can be set against the view.
set file [open $::env(HANDOFF_LOGS)/macros.txt]
set macros [read -nonewline $file]
close $file
read_corner_libraries $corner $macros
read_verilog $folder/$name.v
link_design $name
read_spef $folder/${name}_nominal.spef

set ::clock_tree_built 1
read_sdc $::handoff_sdc_dir/handoff.sdc
set_propagated_clock [all_clocks]

# PIN-REFERRED CONSTRAINTS
# With no input delay and no uncertainty, setup at the pin is the period less the port's setup
# slack, and hold at the pin is the negated hold slack. Each input takes the clock that its
# budget in the view's SDC names. The scan inputs have no timed path there, and take the clock of the
# flop they feed, which is reg_clk where a chain begins in the register domain (chain 13 of run 72).
set clock_of {}
foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]] {
  set clocks {}
  foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1] {
    lappend clocks [get_name [get_property $path endpoint_clock]]
  }
  if {[llength $clocks] == 1} {
    dict set clock_of $port [lindex $clocks 0]
  } elseif {[string match "scan_in*" $port]} {
    set clocks {}
    foreach pin [get_fanout -from [get_ports $port] -endpoints_only -flat] {
      foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"] {
        lappend clocks {*}[lmap clock [get_property $clock_pin clocks] {get_name $clock}]
      }
    }
    if {[llength [lsort -unique $clocks]] != 1} {
      error "$port feeds flops on clocks {$clocks}, not on one clock"
    }
    dict set clock_of $port [lindex $clocks 0]
  }
}
dict for {port clock} $clock_of {
  set_input_delay 0 -clock $clock [get_ports $port]
}

# An unconstrained side reads as an infinite slack
proc bounded {slack} {
  expr {[string is double -strict $slack] && abs($slack) < 1e20}
}

set record [open $::env(HANDOFF_LOGS)/arcs_$corner.txt w]
dict for {port clock} $clock_of {
  set object [get_ports $port]
  set setup [get_property $object slack_max]
  set hold [get_property $object slack_min]
  set setup [expr {[bounded $setup] ? [format %.5f [expr {[get_property [get_clocks $clock] period] - $setup}]] : "none"}]
  set hold [expr {[bounded $hold] ? [format %.5f [expr {-$hold}]] : "none"}]
  puts $record "$port $clock $setup $hold"
}
close $record
puts "$corner: pin-referred setup and hold of [dict size $clock_of] clocked inputs"
