# SCAN ORDER BY CLOCK LEAF
# Sourced in the clock tree stage once the tree stands. A scan hop connects QN to SI directly, so its hold slack
# at the fast corner is the launching flop's clock-to-Q less the skew between the two flops' clocks: a hop
# within one leaf net passes over the hold margin, and a hop between leaves misses by about their skew. The
# chains were stitched by location before the tree existed; here each chain keeps its flops (so it stays in one
# clock tree, and the 16 chains keep their lengths) and is ordered again so that neighbours share a leaf net:
# the leaves are visited nearest first from the chain's scan input, and the flops of a leaf nearest first.
# Repeaters that stood between two flops of a chain and drive nothing afterwards are removed.

proc scan_input_of {inst} {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} { return [$inst findITerm SI] }
  set mux [$::block findInst "[$inst getName]_scan_mux"]
  if {$mux ne "NULL"} { return [$mux findITerm A2] }
  return NULL
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return {}
}

# Walks a chain from its scan_out gate back to its scan input. Returns the flops from first to last, the
# repeaters met between them, and the net that feeds the first flop's scan input.
proc trace_chain {chain} {
  set gate [$::block findInst scan_out_gate_$chain]
  if {$gate eq "NULL"} { error "no scan_out gate of chain $chain" }
  set net [[$gate findITerm B] getNet]
  set flops {}
  set repeaters {}
  for {set steps 0} {$steps < 100000} {incr steps} {
    if {[llength [$net getBTerms]]} {
      if {[[lindex [$net getBTerms] 0] getName] ne "scan_in\[$chain\]"} { error "chain $chain starts at [[lindex [$net getBTerms] 0] getName]" }
      break
    }
    set driver [scan_driver $net]
    if {$driver eq {}} { error "chain $chain: net [$net getName] has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      lappend repeaters $inst
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[$driver getMTerm] ne "NULL" && [[$driver getMTerm] getName] eq "QN" && [scan_input_of $inst] ne "NULL"} {
      # The net at the first flop's scan input stays the chain's head.
      set flops [linsert $flops 0 $inst]
      set head [[scan_input_of $inst] getNet]
      set net $head
      continue
    }
    error "chain $chain passes through [$inst getName] ($master)"
  }
  list $flops $repeaters $head
}

proc leaf_of {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { error "[$inst getName] has no clock net" }
  [$clock getNet] getName
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nearest first from a point over a list of {point item}; returns the items in order and the end point.
proc nearest_first {start entries} {
  set order {}
  set here $start
  while {[llength $entries]} {
    set best 0
    set best_distance [distance $here [lindex $entries 0 0]]
    for {set index 1} {$index < [llength $entries]} {incr index} {
      set d [distance $here [lindex $entries $index 0]]
      if {$d < $best_distance} { set best $index; set best_distance $d }
    }
    lappend order [lindex $entries $best 1]
    set here [lindex $entries $best 0]
    set entries [lreplace $entries $best $best]
  }
  list $order $here
}

proc chain_figures {flops} {
  set wire 0
  set across 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set a [lindex $flops [expr {$index - 1}]]
    set b [lindex $flops $index]
    set wire [expr {$wire + [distance [centre $a] [centre $b]]}]
    if {[leaf_of $a] ne [leaf_of $b]} { incr across }
  }
  list [expr {$wire / double($::dbu)}] $across
}

set order_report [open $reports/scan_order.txt w]
puts $order_report "# scan chains ordered by clock leaf in the clock tree stage (flow/scan_order.tcl)"
puts $order_report [format "%-6s %7s %7s %12s %12s %12s %12s %9s" chain flops leaves "wire before" "wire after" \
  "hops across" "after" removed]
set totals {0 0 0 0 0}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lassign [trace_chain $chain] flops repeaters head
  lassign [chain_figures $flops] wire_before across_before

  # Leaves with their flops and the middle of their flops.
  set leaves [dict create]
  foreach inst $flops { dict lappend leaves [leaf_of $inst] $inst }
  set groups {}
  dict for {leaf members} $leaves {
    set xs [lmap inst $members { lindex [centre $inst] 0 }]
    set ys [lmap inst $members { lindex [centre $inst] 1 }]
    lappend groups [list [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] $leaf]
  }
  set start [centre [lindex $flops 0]]
  set driver [scan_driver $head]
  if {$driver ne {}} { set start [centre [$driver getInst]] }
  lassign [nearest_first $start $groups] leaf_order here
  set ordered {}
  foreach leaf $leaf_order {
    lassign [nearest_first $here [lmap inst [dict get $leaves $leaf] { list [centre $inst] $inst }]] members here
    lappend ordered {*}$members
  }
  if {[llength $ordered] != [llength $flops]} { error "chain $chain: ordering lost flops" }

  # Restitch: the first flop takes the head net, each further flop the QN net of the one before it, and the
  # scan_out gate the QN net of the last.
  set previous $head
  foreach inst $ordered {
    # The scan muxes are kept as built (dont_touch) from placement repair on; only their chain pin is moved.
    set scan_input [scan_input_of $inst]
    set owner [$scan_input getInst]
    set kept [$owner isDoNotTouch]
    $owner setDoNotTouch 0
    $scan_input disconnect
    $scan_input connect $previous
    $owner setDoNotTouch $kept
    set previous [[$inst findITerm QN] getNet]
  }
  set gate_input [[$block findInst scan_out_gate_$chain] findITerm B]
  $gate_input disconnect
  $gate_input connect $previous

  # Repeaters of the old hops that now drive nothing.
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    set left {}
    foreach inst $repeaters {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} { lappend left $inst; continue }
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} { odb::dbNet_destroy $out }
      incr removed
      set changed 1
    }
    set repeaters $left
  }
  lassign [chain_figures $ordered] wire_after across_after
  puts $order_report [format "%-6d %7d %7d %12.1f %12.1f %12d %12d %9d" $chain [llength $flops] [dict size $leaves] \
    $wire_before $wire_after $across_before $across_after $removed]
  set totals [list [expr {[lindex $totals 0] + $wire_before}] [expr {[lindex $totals 1] + $wire_after}] \
    [expr {[lindex $totals 2] + $across_before}] [expr {[lindex $totals 3] + $across_after}] [expr {[lindex $totals 4] + $removed}]]
}
puts $order_report [format "%-6s %7s %7s %12.1f %12.1f %12d %12d %9d" all "" "" {*}$totals]
close $order_report
