set ::env(PNR_DB) $::env(METAL_BASE_DB)
source [file join [file dirname [info script]] setup.tcl]

# HELPERS
# Every change is a connection: a spare's input or output, or a load moved from one net to another. The
# nets on both sides of each one are the changed nets, which alone are routed again.
set changed_nets {}
set mapping {}

proc iterm_of {name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "no pin $pin on $name" }
  return $iterm
}

proc net_of {name pin} {
  set net [[iterm_of $name $pin] getNet]
  if {$net eq "NULL"} { error "pin $name/$pin is open" }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "net [$net getName] has no driving cell"
}

proc note_net {net} {
  if {$net ne "NULL" && [$net getName] ni $::changed_nets} { lappend ::changed_nets [$net getName] }
}

# Spares, tie pairs and their nets are dont_touch, which also bars rewiring: it is lifted for the change
# and set again after it.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set objects [list $inst $net]
  if {[$iterm getNet] ne "NULL"} { lappend objects [$iterm getNet] }
  set kept [lmap object $objects { $object isDoNotTouch }]
  foreach object $objects { $object setDoNotTouch 0 }
  note_net [$iterm getNet]
  note_net $net
  $iterm disconnect
  $iterm connect $net
  foreach object $objects flag $kept { $object setDoNotTouch $flag }
}

proc location {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Takes the free spare of a kind nearest to the middle of the pins it will join. A spare is free while its
# output is open.
proc take_spare {master anchors} {
  set x 0.0
  set y 0.0
  foreach anchor $anchors {
    lassign [location $anchor] anchor_x anchor_y
    set x [expr {$x + $anchor_x / [llength $anchors]}]
    set y [expr {$y + $anchor_y / [llength $anchors]}]
  }
  set best {}
  set best_distance 1e9
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {[$output getNet] ne "NULL"} continue
    lassign [location $output] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq {}} { error "no free $master spare" }
  return $best
}

# Joins a spare to its nets: pins is a list of pin and net pairs, the output's net new unless given.
proc use_spare {function master anchors pins} {
  set spare [take_spare $master $anchors]
  foreach {pin net} $pins {
    if {$net eq "new"} {
      set net [odb::dbNet_create $::block "metal_rev2_${function}"]
    }
    reconnect [$spare findITerm $pin] $net
  }
  lappend ::mapping [list $spare $function]
  return $spare
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
}

# SATURATING ECC COUNTS
# The incrementer already holds the carry into bit 15, inverted (the OR of the inverted outputs of bits 14
# to 0), as the second input of bit 15's XOR. A NOR2 of it and bit 15's inverted output is "all ones", and a
# NOR2 of that and the event register's inverted output is the gate's new enable.
foreach index {0 1} {
  set count "u_regs.u_counters.g_narrow\[$index\]"
  set top_flop "$count.count\[15\]\$_DFF_PP0_"
  set top_bar [net_of $top_flop QN]
  set scan_mux [[driver_of [net_of $top_flop D]] getInst]
  set top_xor [driver_of [[$scan_mux findITerm B2] getNet]]
  if {![string match XOR2* [[[$top_xor getInst] getMaster] getName]]} { error "bit 15 of $count is not an XOR" }
  set carry_bar {}
  foreach iterm [[$top_xor getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $top_bar} { lappend carry_bar [$iterm getNet] }
  }
  if {[llength $carry_bar] != 1} { error "no single carry into bit 15 of $count" }

  set gate_enable [iterm_of "$count.u_gate.u_cell" ENA]
  set event_inverter [driver_of [$gate_enable getNet]]
  if {![string match INV* [[[$event_inverter getInst] getMaster] getName]]} { error "enable of $count not an inverter" }
  set event_bar [[[$event_inverter getInst] findITerm A] getNet]

  set full [use_spare "count${index}_full" NOR2x1_ASAP7_75t_R [list [driver_of $carry_bar] [driver_of $top_bar]] \
    [list A $carry_bar B $top_bar Y new]]
  use_spare "count${index}_enable" NOR2x1_ASAP7_75t_R [list $gate_enable] \
    [list A $event_bar B [output_net $full] Y [odb::dbNet_create $block "metal_rev2_count${index}_enable"]]
  reconnect $gate_enable [$block findNet "metal_rev2_count${index}_enable"]
}

# POISON ON UNTRUSTED LINES
# The poison register's inverted output feeds the parity tree, the scan path, the inverter that writes the
# holding entries and the output register's next-state logic. The last two take the new bit, inverted:
# an AO22 with one pair tied low, as AND2 of the inverted uncorrectable flag and a NOR2 of the poison and
# the parity error. The uncorrectable flag is made some 70 um from the poison logic, so it crosses on a
# BUFx2 from the gate that makes it inverted, and the poison, which comes early from its register, takes
# a spare inverter.
set poison_flop "u_drain.read_line\[638\]\$_DFF_P_"
set poison_bar [net_of $poison_flop QN]
set entry_inverter [driver_of [net_of "u_drain.g_hold\[0\].line\[3\]\$_DFF_P_" D]]
set uncorrectable [net_of "u_drain.g_hold\[0\].line\[1\]\$_DFF_P_" D]
set meta_error [net_of "u_drain.g_hold\[0\].line\[0\]\$_DFF_P_" D]
foreach {pin net} [list 3 [$entry_inverter getNet] 1 $uncorrectable 0 $meta_error] {
  if {[net_of "u_drain.g_hold\[1\].line\[$pin\]\$_DFF_P_" D] ne $net} { error "holding entries differ in flag $pin" }
}
if {[[[$entry_inverter getInst] findITerm A] getNet] ne $poison_bar} { error "holding entries' poison is not the register's" }
set flag_inverter [driver_of $uncorrectable]
if {![string match INV* [[[$flag_inverter getInst] getMaster] getName]]} { error "uncorrectable flag not an inverter's" }
set uncorrectable_bar [[[$flag_inverter getInst] findITerm A] getNet]

# Loads of the inverted poison that reach the output register's poison flop, and not the parity net.
proc reaches {iterm target avoid depth} {
  if {$depth == 0} { return 0 }
  set net [output_net [$iterm getInst]]
  if {$net eq "" || $net eq "NULL" || $net eq $avoid} { return 0 }
  foreach load [$net getITerms] {
    if {$load eq $target} { return 1 }
    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isSequential]} {
      if {[reaches $load $target $avoid [expr {$depth - 1}]]} { return 1 }
    }
  }
  return 0
}
set output_poison [iterm_of "u_drain.out_flags\[3\]\$_DFFE_PP0P_" D]
set flag_loads {}
foreach load [$poison_bar getITerms] {
  if {[$load isOutputSignal] || [$load getInst] eq [$entry_inverter getInst]} continue
  if {[[[$load getInst] getMaster] isSequential]} continue
  if {[reaches $load $output_poison $meta_error 6]} { lappend flag_loads $load }
}
if {$flag_loads eq {}} { error "no path from the poison register to the output register" }
set poison_loads [concat [list [[$entry_inverter getInst] findITerm A]] $flag_loads]

set poison_new_bar [odb::dbNet_create $block metal_rev2_poison_bar]
set uncorrectable_far [odb::dbNet_create $block metal_rev2_uncorrectable_bar]
set trusted [odb::dbNet_create $block metal_rev2_poison_clear]
set poison [odb::dbNet_create $block metal_rev2_poison]
set and_gate [use_spare poison_bar AO22x1_ASAP7_75t_R $poison_loads \
  [list A1 $uncorrectable_far A2 $trusted Y $poison_new_bar]]
use_spare uncorrectable_bar BUFx2_ASAP7_75t_R [list [driver_of $uncorrectable_bar]] \
  [list A $uncorrectable_bar Y $uncorrectable_far]
set clear [use_spare poison_clear NOR2x1_ASAP7_75t_R [list [$and_gate findITerm A2] [driver_of $meta_error]] \
  [list A $poison B $meta_error Y $trusted]]
use_spare poison INVx1_ASAP7_75t_R [list [$clear findITerm A]] [list A $poison_bar Y $poison]
foreach load $poison_loads {
  reconnect $load $poison_new_bar
}

# METAL REVISION 2
# Bit 0 moves to its TIELO and bit 1 to its TIEHI.
foreach {bit from to} {0 u_high u_low 1 u_low u_high} {
  set pair "u_regs.u_metal_rev.g_bit\[$bit\]"
  set from_net [output_net [$block findInst "$pair.$from"]]
  set to_iterm [lindex [[$block findInst "$pair.$to"] getITerms] 0]
  foreach iterm [[$block findInst "$pair.$to"] getITerms] {
    if {[$iterm isOutputSignal]} { set to_iterm $iterm }
  }
  set to_net [$to_iterm getNet]
  if {$to_net eq "NULL"} {
    set to_net [odb::dbNet_create $block "metal_rev2_revision_$bit"]
    $to_iterm connect $to_net
  }
  foreach load [$from_net getITerms] {
    if {[$load isInputSignal]} { reconnect $load $to_net }
  }
  lappend mapping [list [$block findInst "$pair.$to"] "metal_rev_$bit"]
}

# WIRES
# The changed nets lose their wires, every other net keeps its own.
foreach name $changed_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# REPORTS
# The distance is the Manhattan distance from the cell to the farthest pin that its nets join.
set handle [open $reports/metal_rev2_spares.csv w]
puts $handle "instance,cell,function,pins,distance_um"
foreach row $mapping {
  lassign $row inst function
  lassign [location [lindex [$inst getITerms] 0]] x y
  set joined {}
  set farthest 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lappend joined "[[$iterm getMTerm] getName]=[$net getName]"
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [location $other] other_x other_y
      set farthest [expr {max($farthest, abs($other_x - $x) + abs($other_y - $y))}]
    }
  }
  puts $handle [join [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] $function [join $joined " "] \
    [format %.1f $farthest]] ,]
}
close $handle
set handle [open $reports/metal_rev2_nets.txt w]
puts $handle [join [lsort $changed_nets] \n]
close $handle
puts "metal revision 2: [llength $mapping] cells, [llength $changed_nets] changed nets"

save_stage 9_metal_patched
