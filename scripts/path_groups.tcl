# SETUP PATHS BY GROUP
# Loads one layout database with the layout constraints, estimates or extracts its wires, and sorts every
# setup endpoint that misses (and the worst of each group) into the groups that the speed work is judged
# by. Environment: GROUP_DB, GROUP_PARASITICS (placement, global_route or extract), GROUP_REPORT,
# GROUP_SDC (default: the layout constraints).
set ::env(PNR_DB) $::env(GROUP_DB)
set ::env(PNR_DIR) [file dirname $::env(GROUP_REPORT)]
if {[info exists ::env(GROUP_SDC)]} { set ::env(PNR_SDC) $::env(GROUP_SDC) }
# After the clock tree, port budgets count from the built tree and clocks are propagated.
set built [expr {$::env(GROUP_PARASITICS) ne "placement"}]
if {$built} { set ::clock_tree_built 1 }
source [file join [file dirname [info script]] .. flow setup.tcl]
if {$built} { set_propagated_clock [all_clocks] }

switch $::env(GROUP_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_route {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route
    estimate_parasitics -global_routing
  }
  extract {
    # Extracted for timing ahead of the constraints, so that port budgets count from real clock latencies,
    # and again after them for the loads they set.
    extract_parasitics -for_timing -ext_model_file $rc_rules
    read_constraints
    set_propagated_clock [all_clocks]
    extract_parasitics -for_timing -ext_model_file $rc_rules
  }
  default { error "GROUP_PARASITICS must be placement, global_route or extract" }
}

# The first group whose start or end pattern matches a path takes it.
set groups {
  issue_loop     {^u_bi\.u_tracker\.(issue_|issued_mask|read_valid|u_out\.)}  {^u_bi\.u_tracker\.(issue_|issued_mask|read_|u_out\.|u_address)}
  cam            {^u_bi\.u_conflict_table\.}                                  {^u_bi\.(u_conflict_table|u_hold_queue|u_req_path|u_tracker)\.}
  rwd            {^m2s_rwd_}                                                   {^ha_rwd_}
  sram_clk_core  {u_macro/}                                                    {u_macro/}
  ports          {^[a-z0-9_]+(\[[0-9]+\])?$}                                   {^[a-z0-9_]+(\[[0-9]+\])?$}
}
proc group_of {start end clock} {
  foreach {name start_pattern end_pattern} $::groups {
    switch $name {
      issue_loop - cam {
        if {[regexp $start_pattern $start] && [regexp $end_pattern $end]} { return $name }
      }
      rwd {
        if {[regexp $start_pattern $start] || [regexp $end_pattern $end]} { return $name }
      }
      sram_clk_core {
        if {[regexp $start_pattern $start] || [regexp $end_pattern $end]} {
          return [expr {$clock eq "clk_mem" || $clock eq "drain_clk" ? "sram_clk_mem" : "sram_clk_core"}]
        }
      }
      ports {
        if {[regexp $start_pattern $start] || [regexp $end_pattern $end]} { return $name }
      }
    }
  }
  return other
}

set names {issue_loop cam rwd sram_clk_core sram_clk_mem ports other}
foreach name $names { set failing($name) 0; set worst($name) {} }
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set clock [get_property [get_property $path endpoint_clock] full_name]
  set slack [get_property $path slack]
  if {$slack eq "INF" || $slack eq ""} continue
  set name [group_of $start $end $clock]
  if {$slack < 0} { incr failing($name) }
  if {$worst($name) eq {} || $slack < [lindex $worst($name) 0]} { set worst($name) [list $slack $start $end $clock] }
}

# THRESHOLD SHARE
array set vt_count {L 0 R 0 SL 0}
set counted 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} continue
  incr counted
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> tag]} { incr vt_count($tag) }
}

set handle [open $::env(GROUP_REPORT) w]
puts $handle "# setup by group, ps, [get_property [get_clocks clk_core] period] ps clk_core, $::env(GROUP_PARASITICS) parasitics, [llength $paths] endpoints read"
puts $handle [format "%-14s %8s %8s  %s" group worst failing "worst path (clock)"]
foreach name $names {
  if {$worst($name) eq {}} { puts $handle [format "%-14s %8s %8d  -" $name - 0]; continue }
  lassign $worst($name) slack start end clock
  puts $handle [format "%-14s %8.1f %8d  %s -> %s (%s)" $name $slack $failing($name) $start $end $clock]
}
puts $handle [format "cells %d: LVT %d, RVT %d, SLVT %d (%.2f %%)" $counted $vt_count(L) $vt_count(R) $vt_count(SL) \
  [expr {100.0 * $vt_count(SL) / max(1, $counted)}]]
close $handle

# The worst path of each group in full.
proc timing_object {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} { return $port }
  return [get_pins $name]
}
foreach name $names {
  if {$worst($name) eq {}} continue
  lassign $worst($name) slack start end clock
  report_checks -path_delay max -from [timing_object $start] -to [timing_object $end] -fields {slew cap fanout} -digits 1 \
    > [file rootname $::env(GROUP_REPORT)]_$name.txt
}
