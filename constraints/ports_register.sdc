# REGISTER PORT
set register_clock [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr reg_wdata}]
set register_outputs [get_ports {reg_ack reg_rdata reg_err}]

set_input_delay {*}$register_clock -max $register_budget $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max $register_budget $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs
