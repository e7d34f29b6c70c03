source /opt/signoff/sdc.tcl

# TESTER INTERFACE
# The tester drives and strobes the functional ports and the resets on test_clk.
set tester_outside [at_mean_arrival test_clk]

set tester_inputs [get_ports {core_rst_n reg_rst_n pred_valid pred_data[*] pred_residual[*] decision_valid decision_data[*] ref_ready reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$tester_outside -max 4.0 $tester_inputs
set_input_delay {*}$tester_outside -min 0.0 $tester_inputs

set tester_outputs [get_ports {pred_ready decision_ready return_valid return_data[*] ref_valid ref_addr[*] ref_data[*] reg_ack reg_rdata[*]}]
set_output_delay {*}$tester_outside -max 4.0 $tester_outputs
set_output_delay {*}$tester_outside -min 0.0 $tester_outputs

source flow/grade/sdc/scan_ports.sdc
