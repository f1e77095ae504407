# LAYOUT CONSTRAINTS
# The one layout of both grades is built and closed at the faster one, 1 GHz.
set constraints [file dirname [info script]]
set core_period 1000
source $constraints/grade.sdc
source $constraints/clocks.sdc

# LAYOUT MODE
# scan_mode low, as in the functional mode. scan_en stays free so that shift paths through the scan
# muxes and the clock gates' test enables are timed at the functional clocks and get hold repair.
set_case_analysis 0 [get_ports scan_mode]
# clk_scan is a test pin that is held low outside scan, and the root mux does not pass it here.
set_case_analysis 0 [get_ports clk_scan]

source $constraints/boundary.sdc
source $constraints/derates.sdc
source $constraints/resets.sdc

source /opt/signoff/sdc.tcl
source $constraints/ports_link.sdc
source $constraints/ports_home_agent.sdc
source $constraints/ports_snoop_filter.sdc
source $constraints/ports_drain.sdc
source $constraints/ports_register.sdc
source $constraints/ports_test.sdc
