# HOLD CELLS BY ENDPOINT CLASS
# Reads one layout database and sorts every cell that the flow added for hold into the class of the endpoints
# it delays, with the stage that added it. With HOLD_SDC set it then takes all those cells out again, times
# the layout at one corner under that mode's constraints on estimated wires, and gives for each class the
# hold slack before repair, the delay short of the flow's hold margin and the launching register's
# clock-to-Q.
#
# Environment: HOLD_DB (database), HOLD_STAGES ("stage=DEF ..." of earlier stages, in order; a cell that none
# of them holds was added by the last stage, HOLD_LAST_STAGE), HOLD_REPORT (written), and for the timing
# part HOLD_SDC, HOLD_MODE, HOLD_CORNER (slow or fast).
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $::env(PNR_THREADS)

set timed [info exists ::env(HOLD_SDC)]
if {$timed} {
  set corner $::env(HOLD_CORNER)
  foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty $lib }
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# Hold cells: what hold repair adds (hold*), and the delay cells of the shift-mode hold step and of the
# flow's own hold steps (shift_delay*, hold_delay*).
proc is_hold_cell {inst} {
  regexp {^(hold|shift_delay)} [$inst getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return {}
}

# STAGES
# The first earlier stage whose DEF lists a cell added it.
set stage_of [dict create]
set stage_names {}
foreach entry [split [string trim $::env(HOLD_STAGES)]] {
  if {$entry eq ""} continue
  lassign [split $entry =] stage def
  lappend stage_names $stage
  set handle [open $def]
  set inside 0
  while {[gets $handle line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      set name [string map {\\ {}} $name]
      if {[regexp {^(hold|shift_delay)} $name] && ![dict exists $stage_of $name]} { dict set stage_of $name $stage }
    }
  }
  close $handle
  if {!$inside} { error "no COMPONENTS section in $def" }
}
lappend stage_names $::env(HOLD_LAST_STAGE)

# ENDPOINT CLASSES
proc pin_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  set cell [$master getName]
  if {[$master isBlock]} {
    if {[regexp {addr} $pin]} { return sram_address }
    if {[regexp {^(ce_in|we_in|ren_in|wen_in)$} $pin]} { return sram_enable }
    return sram_data
  }
  if {[string match SDF* $cell]} {
    if {$pin eq "SI"} { return scan }
    if {$pin eq "D"} { return functional_d }
    if {$pin eq "SE"} { return scan_enable }
    return other
  }
  if {[string match *_scan_mux [$inst getName]]} {
    # The scan mux ahead of a flop with an asynchronous reset: A2 is the chain, A1 the functional input.
    if {$pin eq "A2"} { return scan }
    if {$pin eq "A1"} { return functional_d }
    return scan_enable
  }
  if {[$master isSequential]} {
    if {$pin eq "D"} { return functional_d }
    return other
  }
  return {}
}

# The classes of the endpoints behind a net: through hold cells, and through other logic up to a depth.
proc net_classes {net depth} {
  set classes {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend classes output }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
    set class [pin_class $iterm]
    if {$class ne {}} { lappend classes $class; continue }
    set inst [$iterm getInst]
    if {$depth <= 0} { lappend classes other; continue }
    set out [output_iterm $inst]
    if {$out eq {} || [$out getNet] eq "NULL"} { lappend classes other; continue }
    lappend classes {*}[net_classes [$out getNet] [expr {$depth - 1}]]
  }
  lsort -unique $classes
}

# Whether a hold cell's input comes from an input port through repeaters and other hold cells only.
proc from_input_port {inst} {
  set iterm [$inst findITerm A]
  for {set depth 0} {$depth < 16 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term; break }
    }
    if {$driver eq {}} { return 0 }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return 0 }
    set iterm [$inst findITerm A]
  }
  return 0
}

set class_names {sram_data sram_address sram_enable scan scan_enable functional_d input_port output other mixed}
set hold_cells {}
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} { lappend hold_cells $inst }
}
set counts [dict create]
set masters [dict create]
set inst_class [dict create]
foreach inst $hold_cells {
  set out [output_iterm $inst]
  set classes [expr {$out eq {} || [$out getNet] eq "NULL" ? "other" : [net_classes [$out getNet] 6]}]
  if {[llength $classes] == 0} { set classes other }
  set class [expr {[llength $classes] == 1 ? $classes : "mixed"}]
  if {$class eq "functional_d" && [from_input_port $inst]} { set class input_port }
  dict set inst_class [$inst getName] $class
  set stage [expr {[dict exists $stage_of [$inst getName]] ? [dict get $stage_of [$inst getName]] : $::env(HOLD_LAST_STAGE)}]
  dict incr counts "$class $stage"
  dict incr counts "$class all"
  dict incr counts "all $stage"
  dict incr counts "all all"
  dict incr masters "$class [[$inst getMaster] getName]"
}

set report [open $::env(HOLD_REPORT) w]
puts $report "# hold cells by endpoint class and stage of $::env(HOLD_DB)"
puts $report "# written by scripts/hold_report.tcl; a cell's class is that of every endpoint behind it (mixed if several)"
puts $report [format "%-14s %s" class [join [lmap stage [concat $stage_names all] { format %9s $stage }] ""]]
foreach class [concat $class_names all] {
  if {![dict exists $counts "$class all"]} continue
  set row [format "%-14s" $class]
  foreach stage [concat $stage_names all] {
    append row [format %9d [expr {[dict exists $counts "$class $stage"] ? [dict get $counts "$class $stage"] : 0}]]
  }
  puts $report $row
}
puts $report "# cells by class"
dict for {key count} $masters { puts $report [format "%-40s %6d" $key $count] }
set cell_area 0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
  incr placed
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
puts $report [format "# %d standard cells without fillers, decaps and taps; %.1f um2; hold cells %d, %.1f um2" $placed \
  [expr {$cell_area / double($dbu * $dbu)}] [llength $hold_cells] \
  [expr {[tcl::mathop::+ 0 {*}[lmap inst $hold_cells { expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]} }]] / double($dbu * $dbu)}]]

if {!$timed} {
  close $report
  exit 0
}

# BEFORE REPAIR
# Each hold cell is taken out and its loads go back on its input net. The scan muxes are kept as built in the
# flow (dont_touch), which this scratch session lifts so that their pins can be joined again.
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach inst $hold_cells {
  set in_net {}
  set out_net {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} { set out_net [$iterm getNet] } else { set in_net [$iterm getNet] }
  }
  if {$in_net eq {} || $out_net eq {}} { error "hold cell [$inst getName] is not a buffer" }
  odb::dbInst_destroy $inst
  foreach iterm [$out_net getITerms] { $iterm disconnect; $iterm connect $in_net }
  foreach bterm [$out_net getBTerms] {
    if {[llength [$in_net getBTerms]]} { error "hold cell ahead of port [$bterm getName] sits on a port net" }
    $bterm disconnect
    $bterm connect $in_net
  }
  odb::dbNet_destroy $out_net
}
source $platform_dir/setRC.tcl
set_extraction_rules_file $rc_rules
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ENDPOINTS SHORT OF THE MARGIN
proc endpoint_class {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq {}} { return output }
  set iterm [sta::sta_to_db_pin $pin]
  set class [pin_class $iterm]
  expr {$class eq {} ? "other" : $class}
}
set paths [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 -slack_max $hold_margin]
set short [dict create]
set details {}
proc fmt {value} { expr {$value eq {} ? "-" : [format %.1f $value]} }
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack eq "INF" || $slack eq ""} continue
  set end [get_full_name [get_property $path endpoint]]
  set class [endpoint_class $end]
  set points [get_property $path points]
  # The path's first point is the launching register's output, or an input port.
  set first [get_property [lindex $points 0] pin]
  set clock_to_q {}
  set launch_clock {}
  if {[get_ports -quiet [get_full_name $first]] ne {}} {
    set class input_port
  } else {
    foreach name {CLK clk rclk} {
      set pin [get_pins -quiet -of_objects [$first instance] -filter "name == $name"]
      if {$pin ne {}} { set launch_clock [sta::sta_to_db_pin $pin]; break }
    }
    if {$launch_clock ne {}} {
      set clock_arrival [get_property $pin arrival_min_rise]
      set clock_to_q [expr {[get_property [lindex $points 0] arrival] - $clock_arrival}]
    }
  }
  # For a scan hop, whether the two registers hang on one leaf net of the tree.
  set leaf {}
  if {$class eq "scan" && $launch_clock ne {}} {
    set capture_inst [[sta::sta_to_db_pin [get_pins $end]] getInst]
    if {[string match *_scan_mux [$capture_inst getName]]} {
      set capture_inst [$block findInst [string range [$capture_inst getName] 0 end-9]]
    }
    set capture_clock [$capture_inst findITerm CLK]
    if {$capture_clock ne "NULL"} {
      set leaf [expr {[[$launch_clock getNet] getName] eq [[$capture_clock getNet] getName] ? "same" : "across"}]
    }
  }
  dict lappend short $class [list $slack $clock_to_q $leaf]
  lappend details [format "%-14s %8.1f %8s %-6s %s <- %s" $class $slack [fmt $clock_to_q] $leaf $end \
    [get_full_name [get_property $path startpoint]]]
}

proc median {values} {
  if {![llength $values]} { return {} }
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

puts $report ""
puts $report "# before repair: mode $::env(HOLD_MODE), corner $corner, estimated wires, every hold cell taken out"
puts $report "# endpoints under the flow's hold margin of $hold_margin ps; short = margin - slack, ps; clock-to-Q of the launching register, ps"
puts $report [format "%-14s %7s %8s %8s %8s %9s %8s %8s %8s %7s %7s" class ends worst short_med short_max short_sum \
  ctq_min ctq_med ctq_max leaf_in leaf_x]
foreach class $class_names {
  if {![dict exists $short $class]} continue
  set entries [dict get $short $class]
  set slacks [lmap entry $entries { lindex $entry 0 }]
  set lacks [lmap slack $slacks { expr {$hold_margin - $slack} }]
  set ctqs [lsearch -all -inline -not [lmap entry $entries { lindex $entry 1 }] {}]
  set leaves [lmap entry $entries { lindex $entry 2 }]
  puts $report [format "%-14s %7d %8s %8s %8s %9.0f %8s %8s %8s %7d %7d" $class [llength $entries] \
    [fmt [tcl::mathfunc::min {*}$slacks]] [fmt [median $lacks]] [fmt [tcl::mathfunc::max {*}$lacks]] \
    [tcl::mathop::+ 0 {*}$lacks] \
    [fmt [expr {[llength $ctqs] ? [tcl::mathfunc::min {*}$ctqs] : {}}]] [fmt [median $ctqs]] \
    [fmt [expr {[llength $ctqs] ? [tcl::mathfunc::max {*}$ctqs] : {}}]] \
    [llength [lsearch -all $leaves same]] [llength [lsearch -all $leaves across]]]
}
puts $report "# [llength $paths] endpoints read"
close $report
if {[info exists ::env(HOLD_DETAILS)]} {
  set handle [open $::env(HOLD_DETAILS) w]
  puts $handle "# class slack clock-to-Q leaf endpoint <- startpoint, before repair, mode $::env(HOLD_MODE), corner $corner"
  puts $handle [join [lsort -index 1 -real $details] \n]
  close $handle
}
