# SPEED GRADE
# The block is one part binned at two speeds. The top file of each grade sets core_period (clk_core in ps:
# 1250 for 800 MHz, 1000 for 1 GHz) before it sources the common files, and every clock, uncertainty and
# budget below is derived from it as the specification's "Speed grades" section states.
if {![info exists core_period]} { error "grade.sdc: the top constraint file sets no core_period" }
if {[lsearch -exact {1250 1000} $core_period] < 0} { error "grade.sdc: no speed grade has a clk_core period of $core_period ps" }
set mem_period [expr {2 * $core_period}]
set reg_period [expr {4 * $core_period}]

# Setup uncertainty is 3.2 % of each period, hold uncertainty 10 ps in every grade.
set core_setup_uncertainty [expr {round(0.032 * $core_period)}]
set mem_setup_uncertainty [expr {round(0.032 * $mem_period)}]
set reg_setup_uncertainty [expr {round(0.032 * $reg_period)}]
set hold_uncertainty 10

# Port budgets keep their share of the period of the clock they are timed against: link layer 40 %, home
# agent and snoop filter 44.8 %, drain port 50 % of clk_mem, register port 55 % of clk_reg.
set link_budget [expr {round(0.40 * $core_period)}]
set home_budget [expr {round(0.448 * $core_period)}]
set drain_budget [expr {round(0.50 * $mem_period)}]
set register_budget [expr {round(0.55 * $reg_period)}]
