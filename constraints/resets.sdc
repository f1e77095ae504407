# ASYNCHRONOUS RESETS
# The three reset inputs have no clock outside the block. Each goes only to synchronizers (rst_core_n
# to the clear pins, rst_mem_n and rst_reg_n to the first stages), so setup is bounded to one core
# cycle from the pin and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_mem_n rst_reg_n}]
# No hold check from the reset pins; their timing is the bound above.
set_false_path -hold -from [get_ports {rst_core_n rst_mem_n rst_reg_n}]
