# HOME AGENT
set home_clock [at_mean_arrival clk_core]
set home_inputs [get_ports -filter "direction == input" ha_*]
set home_outputs [get_ports -filter "direction == output" ha_*]

set_input_delay {*}$home_clock -max $home_budget $home_inputs
set_input_delay {*}$home_clock -min 0 $home_inputs
set_output_delay {*}$home_clock -max $home_budget $home_outputs
set_output_delay {*}$home_clock -min 0 $home_outputs
