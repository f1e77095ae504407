source [file join [file dirname [info script]] .. flow setup.tcl]

# MACRO POWER
# Only the macros draw current, at the power that the part's locked limits give them for the 1 GHz grade.
# Every standard cell is set to none, since no placement or activity exists yet.
set limits_file [file join [file dirname [info script]] .. signoff ${limits_name}_1ghz.limits.toml]
if {[info exists ::env(IR_LIMITS)]} { set limits_file $::env(IR_LIMITS) }
set limits [open $limits_file]
set macro_power {}
foreach line [split [read $limits] \n] {
  if {[regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> master power]} {
    dict set macro_power $master $power
  }
}
close $limits
if {[dict size $macro_power] == 0} {
  error "no macro power in the limits of $limits_name"
}

set supply 0.7
set total 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set watts [expr {[dict get $macro_power $master] * 1e-3}]
    set total [expr {$total + $watts}]
    incr macros
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $master has no power in the limits"
  } else {
    set watts 0.0
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}

# STATIC DROP
# Fed at the M9 straps, the block's supply pins, as sign-off feeds them. The kit gives M8 and M9 no
# resistance, so they take sign-off's value.
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance 0.01 -capacitance 0.0
}
set report [open $::env(IR_REPORT) w]
puts $report [format "# static drop at the floorplan, macros only: %d macros, %.3f mW at %.2f V" $macros [expr {$total * 1e3}] $supply]
set worst 0.0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set voltages $results/ir_floorplan_$net.csv
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $voltages
  set drop 0.0
  set handle [open $voltages]
  gets $handle
  set read 0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    if {![string is double -strict $volts]} { error "unparsed line in $voltages: $line" }
    set here [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$here > $drop} { set drop $here }
    incr read
  }
  close $handle
  if {$read == 0} { error "no node in $voltages" }
  set percent [expr {100.0 * $drop / $supply}]
  puts $report [format "%-4s %6.2f mV %5.2f %% over %d nodes" $net [expr {$drop * 1e3}] $percent $read]
  set worst [expr {max($worst, $percent)}]
}
puts $report [format "worst %.2f %% (limit 2 %%)" $worst]
close $report
