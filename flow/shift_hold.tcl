set corners {slow fast}
set ::env(PNR_DB) $::env(PNR_DIR)/5_cts.odb
source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# SHORT INPUTS
# The flow constraints time the register port against reg_clk, so hold repair never sees these paths miss
# against clk_scan. The inputs come from one session a corner on the shift constraints (shift_ports.tcl).
set short [dict create]
foreach corner {slow fast} {
  set handle [open $reports/shift_ports_$corner.txt]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign $line port slack
    dict set short $port $corner $slack
  }
  close $handle
}
puts "[dict size $short] inputs short of shift-mode hold"

# DELAY CHAINS
# Each chain goes between the port buffer and its loads. The cells are kept from later repairs, which
# would take them out as buffers that fix nothing in the flow constraints.
set delay_master [find_master $shift_delay_cell]
set chains [dict create]

proc add_delay_cell {port} {
  set chain [dict get $::chains $port]
  set name [lindex $chain 0]_[expr {[llength $chain] - 2}]
  set last [lindex $chain end]
  set output [$last findITerm Y]
  set loads [$output getNet]
  $output disconnect
  set net [new_net ${name}_net]
  $output connect $net
  set inst [odb::dbInst_create $::block $::delay_master $name]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $loads
  $inst setLocation {*}[$last getLocation]
  $inst setPlacementStatus PLACED
  dict lappend ::chains $port $inst
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

foreach port [dict keys $short] {
  # A hold delay cell of the clock tree stage, or a hold buffer of its repair, may stand between the port and
  # its buffer.
  set loads [input_loads [[$block findBTerm $port] getNet]]
  if {[llength $loads] == 1 && ([string match hold_delay* [[[lindex $loads 0] getInst] getName]]
      || [string match HB* [[[[lindex $loads 0] getInst] getMaster] getName]])} {
    set loads [input_loads [[[[lindex $loads 0] getInst] findITerm Y] getNet]]
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "$port has no port buffer of its own"
  }
  set name shift_delay_[regsub -all {[^A-Za-z0-9]+} $port _]
  dict set chains $port [list $name [[lindex $loads 0] getInst]]
  add_delay_cell $port
}

# Delay from the port buffer output to the chain output: min is early at the fast corner, max late at the
# slow one.
proc chain_delay {port side} {
  set chain [dict get $::chains $port]
  set from [get_pins [[lindex $chain 1] getName]/Y]
  set to [get_pins [[lindex $chain end] getName]/Y]
  set rise [expr {[get_property $to arrival_${side}_rise] - [get_property $from arrival_${side}_rise]}]
  set fall [expr {[get_property $to arrival_${side}_fall] - [get_property $from arrival_${side}_fall]}]
  expr {$side eq "min" ? min($rise, $fall) : max($rise, $fall)}
}

# Cells are added a round at a time until every chain gives the least delay and a margin. Legalization
# moves the stacked cells apart, which left one chain at 29.4 ps.
set delay_target [expr {$shift_delay_least + $shift_delay_margin}]
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set added 0
  dict for {port chain} $chains {
    if {[chain_delay $port min] < $delay_target} { add_delay_cell $port; incr added }
  }
  if {!$added} break
}
detailed_placement
check_placement -verbose
dict for {port chain} $chains {
  set_dont_touch [lmap inst [lrange $chain 2 end] { get_cells [$inst getName] }]
}

# REPORTS
# The delays are measured again on the legal placement. A chain short of its delay, or one that takes a
# port into a setup miss in the flow constraints, stops the stage.
estimate_parasitics -placement
set handle [open $reports/shift_hold.txt w]
puts $handle [format "%-16s %10s %10s %6s %10s %10s %10s" input "slack SS" "slack FF" cells "early FF" "late SS" "setup"]
set cells 0
set failures {}
foreach port [lsort -dictionary [dict keys $chains]] {
  set chain [dict get $chains $port]
  set slacks [lmap corner {slow fast} { expr {[dict exists $short $port $corner] ? [format %.1f [dict get $short $port $corner]] : "-"} }]
  set early [chain_delay $port min]
  set late [chain_delay $port max]
  set setup [get_property [lindex [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1] 0] slack]
  set count [expr {[llength $chain] - 2}]
  incr cells $count
  puts $handle [format "%-16s %10s %10s %6d %10.1f %10.1f %10.1f" $port {*}$slacks $count $early $late $setup]
  if {$early < $shift_delay_least} { lappend failures "$port delay [format %.1f $early] ps" }
  if {$setup < $setup_margin} { lappend failures "$port setup [format %.1f $setup] ps" }
}
puts $handle "[dict size $chains] inputs, $cells delay cells"
foreach corner {slow fast} {
  foreach side {max min} {
    puts $handle [format "%-5s %-4s worst slack %9.3f  tns %10.3f" $corner $side \
      [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
  }
}
close $handle
if {$failures ne {}} { error "delay chains: [join $failures {, }]" }

save_stage 5_shift
