source /opt/signoff/sdc.tcl

# SCAN CHAIN PORTS
# Chains 4g to 4g+3 are stitched within group g, and the tester drives and strobes each chain
# on its own group's phase, so every scan port counts from that phase.
foreach group {0 1 2 3} {
  set phase_outside [at_mean_arrival test_phase$group]
  set chains [list [expr {4 * $group}] [expr {4 * $group + 1}] [expr {4 * $group + 2}] [expr {4 * $group + 3}]]
  set chain_inputs [get_ports [lmap chain $chains {format {scan_in[%d]} $chain}]]
  set chain_outputs [get_ports [lmap chain $chains {format {scan_out[%d]} $chain}]]
  set_input_delay {*}$phase_outside -max 4.0 $chain_inputs
  set_input_delay {*}$phase_outside -min 0.0 $chain_inputs
  set_output_delay {*}$phase_outside -max 4.0 $chain_outputs
  set_output_delay {*}$phase_outside -min 0.0 $chain_outputs
}
