source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(GATE_CORNER)
set_thread_count $::env(PNR_THREADS)

# DESIGN
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty $lib }
read_db $::env(GATE_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -for_timing -ext_model_file $rc_rules

# ENABLES
# Setup and hold slack at the enable of every clock gate that drives a macro clock pin.
set output [open $::env(GATE_REPORT) w]
puts $output [format "# corner %s, %s, extracted; slack in ps at each macro clock gate's ENA" $corner [file tail $::env(GATE_SDC)]]
puts $output [format "%-55s %9s %9s" gate setup hold]
set gates 0
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} continue
  set output_net [[$inst findITerm GCLK] getNet]
  if {$output_net eq "NULL"} continue
  set macro 0
  foreach iterm [$output_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set macro 1 }
  }
  if {!$macro} continue
  set pin [get_pins [$inst getName]/ENA]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $output [format "%-55s %9.1f %9.1f" [$inst getName] $setup $hold]
  incr gates
}
puts $output "# $gates gates"
close $output
if {!$gates} { error "no macro clock gate found" }
