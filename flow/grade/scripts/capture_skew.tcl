# LATER CLOCKS FOR CAPTURE ROWS AND THE PAIR COUNTER
# The SRAM branch reaches the macros 0.4 to 0.6 ns before the register
# leaves, not the planned 1 ns, and at 7.407 ns the read paths missed by up to
# 0.11 ns after routing (run 87). The capture flops pass their data on with
# more than 1 ns to spare, so those on each leaf get two buffers of their own
# in front of their clock pins, a weak one for delay and a strong one for the
# 150 ps clock-pin slew. A single sg13g2_buf_1 took them 0.35 ns later but left
# 301 clock pins at up to 271 ps at the typical corner (S16).
# The writer's pair counter gets the same. Its input ref_ready counts from the
# mean clock arrival, 0.33 ns after the counter's own leaf, and missed by
# 0.037 ns (run 89), while the counter feeds only itself and the register
# file's bounded read.
set leaves {}
foreach cell [concat [get_cells -quiet *.read_data*] [get_cells -quiet u_filter.u_writer.pair_count*]] {
  if {![string match "sg13g2_sdfrbp*" [get_property $cell ref_name]]} {
    continue
  }
  set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
  dict lappend leaves [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
}
if {[dict size $leaves] == 0} {
  error "no capture or pair counter flops found"
}

set buffered 0
dict for {leaf pins} $leaves {
  set drive [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name capture_skew_drive \
    -net_name capture_skew_clock]
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list "[get_full_name $drive]/A"] \
    -buffer_name capture_skew_delay -net_name capture_skew_delayed
  incr buffered
}
puts "Later clocks: [dict size $leaves] leaves, $buffered buffer pairs"

global_connect
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
