source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(REFERENCE_CORNER)
set clock clk_core
set_thread_count $::env(PNR_THREADS)

# REFERENCE REGISTERS
# The first file is ours, and every other register is set against its arrival.
set registers {}
foreach sdc $::env(REFERENCE_SDCS) {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set pins [lsort -unique [lmap {line pin} [regexp -all -inline -line \
    "get_clocks \\{$clock\\}.*-reference_pin \\\[get_pins \\{(\[^\}\]+)\\}" $text] { set pin }]]
  if {[llength $pins] != 1} { error "$sdc has [llength $pins] reference registers of $clock" }
  lappend registers $sdc [lindex $pins 0]
}

# DESIGN
# Wires extracted ahead of the constraints and again after them, as in the ECO stage's timing.
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty $lib }
read_db $::env(REFERENCE_DB)
source $platform_dir/setRC.tcl
extract_parasitics -for_timing -ext_model_file $rc_rules
set ::clock_tree_built 1
read_sdc $::env(REFERENCE_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rc_rules

# ARRIVALS
# Rising edge at the clock pin, in ps from the clk_core port.
set output [open $::env(REFERENCE_REPORT) w]
puts $output "corner $corner, $::env(REFERENCE_SDC), extracted wires, arrivals of $clock in ps"
puts $output "mean of the session's registers [format %.1f [mean_clock_arrival $clock]],\
  its own pick [get_full_name [lindex [at_mean_arrival $clock] 3]]"
puts $output [format "%-60s %8s %8s %8s %8s  %s" register early late midway late-ours source]
set ours {}
foreach {sdc name} $registers {
  set pin [get_pins $name]
  if {[get_full_name $pin] ne $name} { error "$name found as [get_full_name $pin]" }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq {} || $late eq {} || $early > 1e20 || $late > 1e20} { error "$name has no rising arrival of $clock" }
  if {$ours eq {}} { set ours $late }
  puts $output [format "%-60s %8.1f %8.1f %8.1f %+8.1f  %s" $name $early $late [expr {($early + $late) / 2.0}] \
    [expr {$late - $ours}] $sdc]
}
close $output
