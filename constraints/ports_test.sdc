# TEST PORTS
# The layout mode has no shift clock, so the scan ports are timed against clk_core with the link budget.
# This sizes the scan_en tree and gives the chain ends hold repair. The shift mode carries their own budget.
set test_clock [at_mean_arrival clk_core]
set test_inputs [get_ports {scan_en scan_in}]
set test_outputs [get_ports scan_out]

set_input_delay {*}$test_clock -max $link_budget $test_inputs
set_input_delay {*}$test_clock -min 0 $test_inputs
set_output_delay {*}$test_clock -max $link_budget $test_outputs
set_output_delay {*}$test_clock -min 0 $test_outputs
