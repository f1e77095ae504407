# FUNCTIONAL MODE OF EITHER GRADE
# Sourced by the grade's top file after it sets core_period.
source $constraints/grade.sdc
source $constraints/clocks.sdc

# FUNCTIONAL MODE
# scan_mode low selects clk_core at the root mux and lets both dividers divide.
set_case_analysis 0 [get_ports scan_mode]
# clk_scan is a test pin that is held low outside scan, and the root mux does not pass it here.
set_case_analysis 0 [get_ports clk_scan]
# scan_en low holds every scan mux on its functional input and every clock gate on its enable.
set_case_analysis 0 [get_ports scan_en]
# The scan inputs are test pins held low outside scan, like clk_scan.
set_case_analysis 0 [get_ports scan_in]

source $constraints/boundary.sdc
source $constraints/derates.sdc
source $constraints/resets.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
source $constraints/ports_link.sdc
source $constraints/ports_home_agent.sdc
source $constraints/ports_snoop_filter.sdc
source $constraints/ports_drain.sdc
source $constraints/ports_register.sdc
