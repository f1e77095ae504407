# CORE CLOCK
create_clock -name clk_core -period $core_period [get_ports clk_core]

# DIVIDED CLOCKS
# Both dividers are clock gates on the root clock, so clk_mem and clk_reg are generated on the gate
# outputs with the root mux output as source. Every divided edge is a clk_core edge, and the enable
# counters leave reset in phase, which is what edges {1 2 5} and {1 2 9} describe.
create_generated_clock -name clk_mem -source [get_pins u_clkrst.u_root_mux.u_cell/Y] \
    -master_clock clk_core -edges {1 2 5} [get_pins u_clkrst.u_mem_gate.u_cell/GCLK]
# Divide-by-4 gate output, generated as above.
create_generated_clock -name clk_reg -source [get_pins u_clkrst.u_root_mux.u_cell/Y] \
    -master_clock clk_core -edges {1 2 9} [get_pins u_clkrst.u_reg_gate.u_cell/GCLK]

# FORWARDED CLOCKS
create_generated_clock -name drain_clk -source [get_pins u_clkrst.u_mem_gate.u_cell/GCLK] \
    -master_clock clk_mem -divide_by 1 [get_ports drain_clk]
create_generated_clock -name reg_clk -source [get_pins u_clkrst.u_reg_gate.u_cell/GCLK] \
    -master_clock clk_reg -divide_by 1 [get_ports reg_clk]

# UNCERTAINTY
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup $mem_setup_uncertainty [get_clocks {clk_mem drain_clk}]
set_clock_uncertainty -setup $reg_setup_uncertainty [get_clocks {clk_reg reg_clk}]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks {clk_core clk_mem clk_reg drain_clk reg_clk}]
