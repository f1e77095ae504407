source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)
set_thread_count $::env(PNR_THREADS)

# LIMITS
set insertion_limits {clk_core 350 clk_mem 420 clk_reg 420}
set skew_limit 80
set crossing_clocks {clk_mem clk_reg}
set core_clock clk_core

# DESIGN
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach lib $libs { read_liberty $lib }
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {$::env(CLOCK_PARASITICS) eq "extract"} {
  extract_parasitics -for_timing -ext_model_file $rc_rules
} else {
  estimate_parasitics -placement
}

set output [open $report_file w]
set failures 0
proc note {text} { puts $::output $text; puts $text }
proc fail {text} { incr ::failures; note "FAIL $text" }

# SINKS
# Arrival is taken midway between the early and late arrival of the rising edge, so the derates do not count
# as skew. Every clock of this block rises at time 0 of its waveform, so an arrival is the latency from the
# clk_core port, divider included.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq {} || $late eq {} || $early > 1e20 || $late > 1e20} { return {} }
  expr {($early + $late) / 2.0}
}

set sinks [dict create]
set clock_of [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [$pin instance]
  set gate 0
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $out]} { set gate 1 }
  }
  if {$gate} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} { fail "[get_full_name $pin] has [llength $clocks] clocks"; continue }
  set name [get_name [lindex $clocks 0]]
  set time [arrival $pin]
  if {$time eq {}} { fail "[get_full_name $pin] has no rising clock arrival"; continue }
  dict set sinks $name [get_full_name $pin] $time
  dict set clock_of [get_full_name $pin] $name
}

# INSERTION AND SKEW
note "corner $corner, parasitics $::env(CLOCK_PARASITICS), arrivals in ps from the clk_core port"
note ""
note [format "%-10s %7s %9s %9s %9s %7s %9s %7s" clock sinks earliest latest insertion limit skew limit]
dict for {name limit} $insertion_limits {
  if {![dict exists $sinks $name]} { fail "$name reaches no register"; continue }
  set times [dict values [dict get $sinks $name]]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set skew [expr {$latest - $earliest}]
  note [format "%-10s %7d %9.1f %9.1f %9.1f %7d %9.1f %7d" $name [llength $times] $earliest $latest $latest $limit \
          $skew $skew_limit]
  if {$latest > $limit} { fail [format "%s insertion %.1f ps over %d ps" $name $latest $limit] }
  if {$skew > $skew_limit} { fail [format "%s skew %.1f ps over %d ps" $name $skew $skew_limit] }
}
note ""
note "latest sinks"
dict for {name pins} $sinks {
  foreach {pin time} [lrange [lsort -real -decreasing -stride 2 -index 1 $pins] 0 9] {
    note [format "%-10s %-70s %8.1f" $name $pin $time]
  }
}
foreach name [dict keys $sinks] {
  if {![dict exists $insertion_limits $name]} { fail "$name reaches registers but has no limit here" }
}

# CROSSING PAIRS
# Every register or SRAM clock pin of clk_core that sends data to a register of a divided clock, or takes
# data from one, is paired with it.
proc clock_pins_of {cell} {
  set found {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[dict exists $::clock_of [get_full_name $pin]]} { lappend found [get_full_name $pin] }
  }
  return $found
}

set pairs [dict create]
foreach divided $crossing_clocks {
  if {![dict exists $sinks $divided]} continue
  foreach pin_name [dict keys [dict get $sinks $divided]] {
    set cell [[get_pins $pin_name] instance]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set data [lsearch -all -inline -not -exact [lmap pin $inputs { get_full_name $pin }] $pin_name]
    if {$data ne {}} {
      foreach start [get_fanin -to [get_pins $data] -flat -startpoints_only] {
        set start_name [get_full_name $start]
        if {[dict exists $clock_of $start_name] && [dict get $clock_of $start_name] eq $core_clock} {
          dict set pairs [list $start_name $pin_name] 1
        }
      }
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {$outputs eq {}} continue
    foreach end [get_fanout -from $outputs -flat -endpoints_only] {
      foreach capture [clock_pins_of [$end instance]] {
        if {[dict get $clock_of $capture] eq $core_clock} { dict set pairs [list $pin_name $capture] 1 }
      }
    }
  }
}

set ranked {}
dict for {pair unused} $pairs {
  lassign $pair launch capture
  set launch_time [dict get $sinks [dict get $clock_of $launch] $launch]
  set capture_time [dict get $sinks [dict get $clock_of $capture] $capture]
  lappend ranked [list [expr {abs($launch_time - $capture_time)}] $launch $launch_time $capture $capture_time]
}
set ranked [lsort -real -decreasing -index 0 $ranked]
note ""
note "crossing pairs: [llength $ranked]"
if {![llength $ranked]} { fail "no crossing pair found" }
set over [llength [lsearch -all -inline -index 0 -real -regexp $ranked .]]
set over 0
foreach entry $ranked { if {[lindex $entry 0] > $skew_limit} { incr over } }
note [format "%8s  %-60s %8s  %-60s %8s" skew launch arrival capture arrival]
foreach entry [lrange $ranked 0 19] {
  lassign $entry skew launch launch_time capture capture_time
  note [format "%8.1f  %-60s %8.1f  %-60s %8.1f" $skew $launch $launch_time $capture $capture_time]
}
if {$over} { fail [format "%d crossing pairs over %d ps, worst %.1f ps" $over $skew_limit [lindex $ranked 0 0]] }

# MACRO CLOCK PINS
# Each macro clock pin's arrival, and where a reference report is given, its change from that report's.
set reference [dict create]
if {[info exists ::env(CLOCK_REFERENCE)] && $::env(CLOCK_REFERENCE) ne ""} {
  set handle [open $::env(CLOCK_REFERENCE)]
  set section 0
  foreach line [split [read $handle] \n] {
    if {[string match "macro clock pins*" $line]} { set section 1; continue }
    if {$section && [regexp {^macro\s+(\S+)\s+(-?[0-9.]+)} $line -> pin time]} { dict set reference $pin $time }
  }
  close $handle
  if {![dict size $reference]} { fail "no macro clock pin in $::env(CLOCK_REFERENCE)" }
}
note ""
note [format "macro clock pins%s" [expr {[dict size $reference] ? ", against [file tail $::env(CLOCK_REFERENCE)], at most $macro_arrival_tolerance ps apart" : ""}]]
set macro_pins 0
set macro_misses 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins || [$iterm getNet] eq "NULL"} continue
    set pin [sta::db_to_sta_pin $iterm]
    set name [get_full_name $pin]
    set time [arrival $pin]
    if {$time eq {}} { fail "$name has no rising clock arrival"; continue }
    incr macro_pins
    if {[dict exists $reference $name]} {
      set change [expr {$time - [dict get $reference $name]}]
      note [format "macro %-60s %8.1f %8.1f %+7.1f" $name $time [dict get $reference $name] $change]
      if {abs($change) > $macro_arrival_tolerance} { incr macro_misses }
      dict unset reference $name
    } else {
      note [format "macro %-60s %8.1f" $name $time]
    }
  }
}
if {!$macro_pins} { fail "no macro clock pin found" }
dict for {name time} $reference { fail "$name of the reference is not in the design" }
# Pins apart from the reference are counted and listed, not failed: the limits are the insertion, skew and
# crossing pairs above.
if {[info exists ::env(CLOCK_REFERENCE)] && $::env(CLOCK_REFERENCE) ne ""} {
  note "[expr {$macro_misses ? {MISS } : {}}]macro pins more than $macro_arrival_tolerance ps from the reference: $macro_misses of $macro_pins"
}

# CLOCK SLEW
# Measured only where the mode's constraints limit the slew of clock paths.
set limited 0
foreach sdc [glob -nocomplain [file dirname $::env(CLOCK_SDC)]/*.sdc] {
  set handle [open $sdc]
  if {[regexp -line {^\s*set_max_transition.*-clock_path} [read $handle]]} { set limited 1 }
  close $handle
}
note ""
if {!$limited} {
  note "clock slew: the constraints set no set_max_transition -clock_path, so clock slew is not measured here"
} else {
  fail "clock slew limit set in the constraints, and its measurement is not written yet"
}

note ""
note [expr {$failures ? "CLOCK REPORT FAIL ($failures)" : "CLOCK REPORT PASS"}]
close $output
if {$failures} { exit 1 }
