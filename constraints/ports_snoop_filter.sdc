# SNOOP FILTER
set filter_clock [at_mean_arrival clk_core]
set filter_inputs [get_ports -filter "direction == input" sf_*]
set filter_outputs [get_ports -filter "direction == output" sf_*]

set_input_delay {*}$filter_clock -max $home_budget $filter_inputs
set_input_delay {*}$filter_clock -min 0 $filter_inputs
set_output_delay {*}$filter_clock -max $home_budget $filter_outputs
set_output_delay {*}$filter_clock -min 0 $filter_outputs
