source /opt/signoff/sdc.tcl

# CORE_CLK INTERFACES
set core_outside [at_mean_arrival core_clk]

set prediction_inputs [get_ports {pred_valid pred_data[*] pred_residual[*]}]
set_input_delay {*}$core_outside -max 3.75 $prediction_inputs
set_input_delay {*}$core_outside -min 0.0 $prediction_inputs

set decision_inputs [get_ports {decision_valid decision_data[*]}]
set_input_delay {*}$core_outside -max 3.3 $decision_inputs
set_input_delay {*}$core_outside -min 0.0 $decision_inputs

set ready_outputs [get_ports {pred_ready decision_ready}]
set_output_delay {*}$core_outside -max 5.0 $ready_outputs
set_output_delay {*}$core_outside -min 0.0 $ready_outputs

set return_outputs [get_ports {return_valid return_data[*]}]
set_output_delay {*}$core_outside -max 3.0 $return_outputs
set_output_delay {*}$core_outside -min 0.0 $return_outputs

set reference_outputs [get_ports {ref_valid ref_addr[*] ref_data[*]}]
set_output_delay {*}$core_outside -max 4.2 $reference_outputs
set_output_delay {*}$core_outside -min 0.0 $reference_outputs

set_input_delay {*}$core_outside -max 4.2 [get_ports ref_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports ref_ready]

# REG_CLK INTERFACE
set register_outside [at_mean_arrival reg_clk]

set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_outside -max 8.0 $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_outside -max 8.0 $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# REGISTER HANDSHAKE CROSSING
# The request and acknowledge pass two-flop synchronizers, and the held address, data, direction and
# read data load only while the other side waits for them, so these paths are bounded, not timed.
# 7.4 ns, under one core_clk period of 7.407 ns, lets each held word settle before the synchronized request that
# qualifies it can be seen. Hold is not checked because no edge of one clock follows the other.
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# RESETS
# Both resets are asynchronous and reach only the first stage of their synchronizer in functional
# mode. The bound of 4.0 ns, as in release 1.0, keeps that wire short, and hold has no meaning there.
set reset_inputs [get_ports {core_rst_n reg_rst_n}]
set_max_delay 4.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
