# HOLD DELAY CELLS
# Sourced in a stage that times slow and fast together, after setup repair and ahead of hold repair. Each input
# that misses the hold margin by a known amount gets one delay cell, sized to its need, where hold repair put a
# chain of buffers before:
#   - SRAM inputs: the SRAM's 50 ps hold at every corner, less the launching flop's clock-to-Q;
#   - input ports: the port's hold budget; the cell stands between the port and its port buffer, so that one
#     cell serves every endpoint of the port;
#   - scan inputs: a hop between two leaves of the tree that still misses after the chains were ordered by leaf.
# The need is the margin less the hold slack at the fast corner. A cell is taken only where its slow-corner
# delay leaves the setup margin; otherwise the largest that does, and hold repair does the rest. Cells are then
# sized again on the timing with them in place. They are kept (dont_touch) from then on, so that later repairs
# do not swap them for buffers.

# The delay cells are free from here on in the stage, to hold repair too; setup repair and the stages before
# the clock tree keep them barred, since placement repair took HB1xp67 for port buffers where they were free.
set delay_cells $hold_delay_cells
set delay_names [lmap {name ff ss} $delay_cells { set name }]
unset_dont_use [lmap name $delay_names { get_lib_cells $name }]

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return {}
}

proc pin_slacks {pin} {
  list [get_property $pin slack_min] [get_property $pin slack_max]
}

# The smallest cell whose FF delay covers the need and whose SS delay fits in the setup slack, else the
# largest that fits, else none.
proc choose_delay_cell {need setup_room} {
  set fitting {}
  foreach {name ff ss} $::delay_cells {
    if {$ss > $setup_room} break
    set fitting $name
    if {$ff >= $need} { return $name }
  }
  return $fitting
}

# Targets as {label sta_pin}: the pin that the delay cell will drive.
proc hold_delay_targets {} {
  set targets {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] in $::macro_clock_pins} continue
        if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
        # A pin tied to a constant has no timing.
        set driver [net_driver_iterm [$iterm getNet]]
        if {$driver eq {} || [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
        lappend targets [list sram [sta::db_to_sta_pin $iterm]]
      }
    } elseif {[string match SDF* [$master getName]]} {
      lappend targets [list scan [sta::db_to_sta_pin [$inst findITerm SI]]]
    } elseif {[string match *_scan_mux [$inst getName]]} {
      lappend targets [list scan [sta::db_to_sta_pin [$inst findITerm A2]]]
    }
  }
  # Input ports: the port buffer's input.
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    if {[lsearch -exact {clk_core clk_scan} [$bterm getName]] >= 0} continue
    set loads [lmap iterm [[$bterm getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    if {![regexp {^input} [[$load getInst] getName]]} continue
    lappend targets [list port [sta::db_to_sta_pin $load]]
  }
  return $targets
}

proc next_delay_cell {name step} {
  set index [lsearch -exact $::delay_names $name]
  set other [expr {$index + $step}]
  if {$other < 0 || $other >= [llength $::delay_names]} { return {} }
  lindex $::delay_names $other
}

proc delay_figures {name} {
  set index [lsearch -exact $::delay_cells $name]
  lrange $::delay_cells [expr {$index + 1}] [expr {$index + 2}]
}

# The class of a delay cell by the pin it drives.
proc delay_label {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} { return sram }
  if {[[$iterm getMTerm] getName] in {SI A2}} { return scan }
  if {[regexp {^input} [$inst getName]]} { return port }
  return other
}

# Sizes placed cells ({label inst pin} each) on the timing at hand, twice: one size up where hold is still
# short and setup has room for it, one size down where setup is short and hold keeps the margin.
proc size_hold_delays {placed hold_margin setup_margin allowance parasitics} {
  foreach pass {1 2} {
    set changed 0
    foreach entry $placed {
      lassign $entry label inst pin
      lassign [pin_slacks $pin] hold setup
      set name [[$inst getMaster] getName]
      lassign [delay_figures $name] ff ss
      if {$hold < $hold_margin + $allowance} {
        set bigger [next_delay_cell $name 1]
        if {$bigger eq {}} continue
        lassign [delay_figures $bigger] bigger_ff bigger_ss
        if {$setup - ($bigger_ss - $ss) < $setup_margin} continue
        replace_cell [sta::db_to_sta_inst $inst] $bigger
        incr changed
      } elseif {$setup < $setup_margin} {
        set smaller [next_delay_cell $name -1]
        if {$smaller eq {}} continue
        lassign [delay_figures $smaller] smaller_ff smaller_ss
        if {$hold - ($ff - $smaller_ff) < $hold_margin + $allowance} continue
        replace_cell [sta::db_to_sta_inst $inst] $smaller
        incr changed
      }
    }
    estimate_parasitics -$parasitics
    puts "hold delay cells: pass $pass resized $changed"
  }
}

# One round: the delay cells of earlier stages are sized again, then every input still short gets a cell
# (behind an earlier one if it has one), and the new cells are sized. Writes what was done.
proc place_hold_delays {hold_margin setup_margin allowance parasitics report_file} {
  estimate_parasitics -$parasitics
  set earlier {}
  foreach inst [$::block getInsts] {
    if {![string match hold_delay* [$inst getName]] || [lsearch -exact $::delay_names [[$inst getMaster] getName]] < 0} continue
    set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} continue
    set pin [sta::db_to_sta_pin [lindex $loads 0]]
    $inst setDoNotTouch 0
    lappend earlier [list [delay_label $pin] $inst $pin]
  }
  if {[llength $earlier]} { size_hold_delays $earlier $hold_margin $setup_margin $allowance $parasitics }

  set placed {}
  set counts [dict create]
  foreach target [hold_delay_targets] {
    lassign $target label pin
    lassign [pin_slacks $pin] hold setup
    if {$hold eq "INF" || $setup eq "INF"} continue
    set need [expr {$hold_margin + $allowance - $hold}]
    if {$need <= 0} continue
    set cell [choose_delay_cell $need [expr {$setup - $setup_margin}]]
    if {$cell eq {}} { dict incr counts "$label no_room"; continue }
    # A scan mux is kept as built (dont_touch); only the net at its chain pin changes here.
    set owner [[sta::sta_to_db_pin $pin] getInst]
    set kept [$owner isDoNotTouch]
    $owner setDoNotTouch 0
    set inst [insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold_delay -net_name hold_delay_net]
    $owner setDoNotTouch $kept
    lappend placed [list $label [sta::sta_to_db_inst $inst] $pin]
  }
  estimate_parasitics -$parasitics
  if {[llength $placed]} { size_hold_delays $placed $hold_margin $setup_margin $allowance $parasitics }

  set handle [open $report_file w]
  puts $handle "# hold delay cells by input class and cell (flow/hold_delay.tcl), [llength $earlier] from earlier stages and [llength $placed] new"
  puts $handle "# still short: hold slack under the margin after sizing; no_room: short, with no cell that leaves the setup margin"
  set short [dict create]
  foreach entry [concat $earlier $placed] {
    lassign $entry label inst pin
    $inst setDoNotTouch 1
    dict incr counts "$label [[$inst getMaster] getName]"
    lassign [pin_slacks $pin] hold setup
    if {$hold < $hold_margin} { dict incr short $label }
  }
  foreach key [lsort [dict keys $counts]] { puts $handle [format "%-32s %6d" $key [dict get $counts $key]] }
  dict for {label count} $short { puts $handle [format "%-32s %6d" "$label still_short" $count] }
  close $handle
  return [llength $placed]
}
