source [file join [file dirname [info script]] settings.tcl]

set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set_thread_count $::env(PNR_THREADS)

# DESIGN
# One corner a session, as sign-off times it, so that port budgets count from the register nearest the mean
# clock arrival at this corner alone.
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty $lib }
read_db $::env(ECO_DB)
source $platform_dir/setRC.tcl

# EXTRACTED WIRES
# The wires are extracted ahead of the constraints, so that port budgets count from the mean arrival on real
# clock latencies, and again after them for the loads they set.
extract_parasitics -for_timing -ext_model_file $rc_rules
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rc_rules

# PATHS
set paths $::env(ECO_REPORT)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $paths
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths

# SUMMARY
# Output ports are kept apart from the other ends. For a budget's reference register, sign-off takes the late
# clock latency in setup and the early one in hold, and the router's timer the other way round, less the part
# of the tree that the two paths share.
set outputs [lmap port [all_outputs] { get_full_name $port }]
proc worst_slacks {side} {
  set inner {}
  set outer {}
  set count [expr {[llength $::outputs] + 1}]
  foreach path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {[get_full_name [get_property $path endpoint]] in $::outputs} {
      if {$outer eq {}} { set outer $slack }
    } elseif {$inner eq {}} {
      set inner $slack
    }
  }
  if {$inner eq {} || $outer eq {}} { error "no $side path to a register or to an output in mode $::mode at $::corner" }
  list $inner $outer
}

lassign [worst_slacks max] setup output_setup
lassign [worst_slacks min] hold output_hold
set handle [open $::env(ECO_SUMMARY) a]
puts $handle [format "%-5s %-4s %9.3f %9.3f %9.3f %9.3f %10.3f %10.3f" $mode $corner $setup $hold $output_setup \
  $output_hold [total_negative_slack -max] [total_negative_slack -min]]
close $handle
