source [file join [file dirname [info script]] .. flow settings.tcl]

# DESIGN AT THE TYPICAL CORNER
# The timer derives the activity behind an output with a clock-to-output arc from its clock and ignores one
# set by the user, so the macros' read data outputs of the run-time copies carry a combinational arc. Only
# the power is computed in this session.
file mkdir $::env(IDLE_LIB_DIR)
foreach lib $slow_libs {
  set typical [string map {_SS_nldm_ _TT_nldm_} $lib]
  if {![file exists $typical]} { error "no typical library for $lib" }
  if {[file tail $lib] in [lmap master $macro_masters { string cat $master .lib }]} {
    set handle [open $typical]
    set text [read $handle]
    close $handle
    if {[regsub -all {timing_type : rising_edge;} $text {timing_type : combinational;} text] != 1} {
      error "no single read data arc in $typical"
    }
    set typical [file join $::env(IDLE_LIB_DIR) [file tail $lib]]
    set handle [open $typical w]
    puts -nonewline $handle $text
    close $handle
  }
  read_liberty $typical
}
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
read_def $::env(IDLE_DEF)
read_spef $::env(IDLE_SPEF)

# LOADS AND DRIVERS
# Only the boundary constraints are read ahead of the power, so that no clock or case analysis stands in for
# the simulated activity.
read_sdc $::env(IDLE_BOUNDARY_SDC)
set_cmd_units -time ns

# ACTIVITY
# Every pin takes its net's transitions per ns and duty from the simulation window.
set handle [open $::env(IDLE_ACTIVITY)]
while {[gets $handle line] >= 0} {
  set words [split $line " "]
  if {[llength $words] != 3 || ![string is double [lindex $words 1]] || ![string is double [lindex $words 2]]} {
    error "unparsed activity line: $line"
  }
  set activity([lindex $words 0]) [lrange $words 1 2]
}
close $handle

set annotated 0
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if {![info exists activity($name)]} continue
  lassign $activity($name) density duty
  set pins [get_pins -quiet -of_objects $net]
  if {$pins ne {}} {
    set_power_activity -pins $pins -density $density -duty $duty
    incr annotated [llength $pins]
  }
  set port [get_ports -quiet $name]
  if {$port ne {} && [get_property $port direction] eq "input"} {
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}

set missing {}
foreach inst [get_cells *] {
  if {[get_property $inst is_hierarchical]} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[lindex [get_property $pin activity] 2] ne "user"} { lappend missing [get_full_name $pin] }
  }
}
puts "idle power: $annotated pins annotated, [llength $missing] left"
if {$missing ne {}} { error "pins without simulated activity: [lrange $missing 0 9]" }

# POWER OF EACH INSTANCE
set power {}
foreach inst [get_cells *] {
  dict set power [get_full_name $inst] [list [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]]
}

# GROUPS
# Clock network cells are found on the grade's functional constraints, read only after the power.
set ::clock_tree_built 1
read_sdc $::env(IDLE_SDC)
set_propagated_clock [all_clocks]
set registers {}
foreach inst [all_registers -cells] { dict set registers [get_full_name $inst] 1 }
set clocked {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} { dict set clocked [get_full_name [$pin instance]] 1 }
}

set table [open $::env(IDLE_INSTANCES) w]
puts $table [join {instance cell group internal_w switching_w leakage_w total_w} \t]
set totals {macro 0 clock 0 register 0 other 0}
dict for {name entry} $power {
  set cell [lindex $entry 0]
  if {$cell in $macro_masters} {
    set group macro
  } elseif {[dict exists $clocked $name]} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group register
  } else {
    set group other
  }
  dict set totals $group [expr {[dict get $totals $group] + [lindex $entry 4]}]
  puts $table [join [list [string map {\\ {}} $name] $cell $group {*}[lrange $entry 1 4]] \t]
}
close $table
dict for {group watts} $totals { puts [format "idle power: %-8s %.4f mW" $group [expr {$watts * 1e3}]] }
