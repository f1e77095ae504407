set corners {slow fast}
set ::env(PNR_DB) $::env(PNR_DIR)/5_shift.odb
source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join [file dirname [info script]] trunks.tcl]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
global_route -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR ON ROUTES
# Setup and hold are repaired once more on the global routes, and the design is then routed again whole,
# which takes seconds.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
source [file join [file dirname [info script]] hold_delay.tcl]
place_hold_delays $hold_margin $setup_margin $hold_delay_allowance global_routing $reports/hold_delay_grt.txt
if {[info commands repair_hold] ne ""} { repair_hold $hold_margin } else { repair_timing -hold -hold_margin $hold_margin }
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/congestion_repaired.rpt -verbose

# ROUTED ESTIMATES
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/grt_setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/grt_hold.txt
set handle [open $reports/grt_summary.txt w]
foreach corner {slow fast} {
  foreach side {max min} {
    puts $handle [format "%-5s %-4s worst slack %9.3f  tns %10.3f" $corner $side \
      [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
  }
}
close $handle
report_design_area >> $reports/grt_summary.txt

save_stage 6_grt
