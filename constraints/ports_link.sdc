# CXL.MEM CHANNELS
set link_clock [at_mean_arrival clk_core]
set link_inputs [get_ports -filter "direction == input" {m2s_* s2m_*}]
set link_outputs [get_ports -filter "direction == output" {m2s_* s2m_*}]

set_input_delay {*}$link_clock -max $link_budget $link_inputs
set_input_delay {*}$link_clock -min 0 $link_inputs
set_output_delay {*}$link_clock -max $link_budget $link_outputs
set_output_delay {*}$link_clock -min 0 $link_outputs
