set corners {slow fast}
set ::env(PNR_DB) $::env(PNR_DIR)/6_grt.odb
source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join [file dirname [info script]] trunks.tcl]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# The global routes are made again first, so the stage does not rest on guides kept in the database.
global_route
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this is expected to find nothing.
check_antennas -report_file $reports/antennas.txt

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 7_route
write_verilog $results/bise_route.v

# ROUTE SUMMARY
# Timing on the routed wires is reported after the ECO, which extracts them.
report_design_area > $reports/route_summary.txt
