set ::env(PNR_DB) $::env(PNR_DIR)/2_pdn.odb
source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
global_placement -density $place_density

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

# CONSTRAINTS
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set gaps [utl::redirectStringEnd]
set handle [open $reports/place_check_setup.txt w]
puts -nonewline $handle $gaps
close $handle
set unexpected {}
set category {}
foreach line [split $gaps \n] {
  if {[regexp {^Warning: There are \d+ (.*)\.$} $line -> category]} {
    if {$category ne "unconstrained endpoints"} { lappend unexpected $category }
  } elseif {[regexp {^\s+(\S+)} $line -> name]} {
    set accepted 0
    foreach pattern $accepted_unconstrained {
      if {[string match $pattern $name]} { set accepted 1 }
    }
    if {$category ne "unconstrained endpoints" || !$accepted} { lappend unexpected $name }
  }
}
if {$unexpected ne {}} {
  error "check_setup finds [llength $unexpected] gaps: [lrange $unexpected 0 9]"
}

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density -incremental
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# PLACED TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold.txt
report_tns -digits 3 > $reports/place_summary.txt
report_wns -digits 3 >> $reports/place_summary.txt
report_design_area >> $reports/place_summary.txt

save_stage 3_place
