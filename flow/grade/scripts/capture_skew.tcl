# CAPTURE FLOPS CLOCKED LATER
# The SRAM branch reaches the macros 0.4 to 0.6 ns before the register
# leaves, not the planned 1 ns, and at 7.407 ns the read paths missed by up to
# 0.11 ns after routing (run 87). The capture flops pass their data on with
# more than 1 ns to spare, so those on each leaf get a buffer of their own in
# front of their clock pins, which takes that leaf about 0.15 ns later.
set leaves {}
foreach cell [get_cells -quiet *.read_data*] {
  if {![string match "sg13g2_sdfrbp*" [get_property $cell ref_name]]} {
    continue
  }
  set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
  dict lappend leaves [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
}
if {[dict size $leaves] == 0} {
  error "no capture flops found"
}

set buffered 0
dict for {leaf pins} $leaves {
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pins -buffer_name capture_skew -net_name capture_skew_clock
  incr buffered
}
puts "Capture skew: [dict size $leaves] leaves, $buffered buffers"

global_connect
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
