# DRAIN PORT
set drain_clock [at_mean_arrival drain_clk]
set drain_inputs [get_ports drain_ready]
set drain_outputs [get_ports {drain_valid drain_addr drain_host drain_epoch drain_poison drain_data
                              drain_ecc_corrected drain_ecc_uncorrectable drain_meta_error}]

set_input_delay {*}$drain_clock -max $drain_budget $drain_inputs
set_input_delay {*}$drain_clock -min 0 $drain_inputs
set_output_delay {*}$drain_clock -max $drain_budget $drain_outputs
set_output_delay {*}$drain_clock -min 0 $drain_outputs
