# SCAN CHAINS
# Chains are stitched by location after the first global placement. Every chain stays within one clock tree,
# so no lockup latch is needed, and the chains are shared out between the trees by their flop counts.
proc clock_tree_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return unclocked }
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term; break }
    }
    if {$driver eq {}} {
      foreach bterm [$net getBTerms] { return [$bterm getName] }
      return undriven
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $::clock_root_pattern [$inst getName]]} {
      return [$inst getName]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return unresolved
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {port_name} {
  set bterm [$::block findBTerm $port_name]
  if {$bterm eq "NULL"} { error "no port $port_name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $port_name]
    $bterm connect $net
  }
  return $net
}

# Splits elements into the given number of chains by halving the larger side of their box, then orders each
# chain in a serpentine of strips across its long side.
proc split_chains {elements count} {
  set xs [lmap element $elements { lindex $element 0 }]
  set ys [lmap element $elements { lindex $element 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1} {
    set strip [expr {round($::scan_band_height * $::dbu)}]
    if {$width >= $height} { set along 0; set across 1 } else { set along 1; set across 0 }
    set keyed {}
    foreach element $elements {
      set band [expr {[lindex $element $across] / $strip}]
      set position [lindex $element $along]
      if {$band % 2} { set position [expr {-$position}] }
      lappend keyed [list $band $position $element]
    }
    set ordered [lsort -integer -index 1 $keyed]
    set ordered [lsort -integer -index 0 $ordered]
    return [list [lmap item $ordered { lindex $item 2 }]]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $elements]
  set first_count [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * double($first_count) / $count)}]
  concat [split_chains [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [split_chains [lrange $sorted $cut end] [expr {$count - $first_count}]]
}

# Elements are {x y si_iterm qn_iterm name} by clock tree. Falling-edge flops get chains of their own.
set trees [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set edge rising
  if {[string match SDF* $master]} {
    set scan_input [$inst findITerm SI]
    if {[string match SDFL* $master]} { set edge falling }
  } elseif {[string match DFFASRHQN* $master]} {
    set mux [$block findInst ${name}_scan_mux]
    if {$mux eq "NULL"} continue
    set scan_input [$mux findITerm A2]
  } else {
    continue
  }
  set box [$inst getBBox]
  set element [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                 $scan_input [$inst findITerm QN] $name]
  dict lappend trees [list [clock_tree_of [$inst findITerm CLK]] $edge] $element
}

set total 0
dict for {tree elements} $trees { incr total [llength $elements] }
if {$total == 0} { error "no scan flops" }
if {[dict size $trees] > $scan_chain_count} {
  error "[dict size $trees] clock trees for $scan_chain_count chains: [dict keys $trees]"
}

# Each further chain goes to the tree whose chains are longest, which keeps the longest chain short.
set shares [dict create]
dict for {tree elements} $trees { dict set shares $tree 1 }
for {set given [dict size $trees]} {$given < $scan_chain_count} {incr given} {
  set longest {}
  dict for {tree elements} $trees {
    set length [expr {double([llength $elements]) / [dict get $shares $tree]}]
    if {$longest eq {} || $length > $longest_length} {
      set longest $tree
      set longest_length $length
    }
  }
  dict incr shares $longest
}

# Trees are named by the clocks defined at their driver, or else by the clock ports that reach it.
proc tree_clocks {key} {
  lassign $key tree edge
  set inst [$::block findInst $tree]
  if {$inst eq "NULL"} { return $tree }
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set source_name [get_full_name $source]
      if {[string first "$tree/" $source_name] == 0} { lappend names [get_name $clock] }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal]} {
          foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $source_name} { lappend names [get_name $clock] }
          }
        }
      }
    }
  }
  if {$names eq {}} { set names [list $tree] }
  set label [join [lsort -unique $names] /]
  if {$edge eq "falling"} { append label " falling" }
  return $label
}

set scan_mode [port_net scan_mode]
set flavour [lindex [split $tap_master _] end]
set chain 0
set listing [open $results/scan_chains.txt w]
set summary [open $reports/scan_chains.txt w]
puts $summary [format "%-6s %-20s %-36s %8s %10s" chain clock "tree root" length "wire (um)"]
foreach tree [lsort [dict keys $trees]] {
  set clocks [tree_clocks $tree]
  foreach members [split_chains [dict get $trees $tree] [dict get $shares $tree]] {
    set previous [port_net scan_in\[$chain\]]
    set wire 0
    set last_point [lrange [lindex $members 0] 0 1]
    puts $listing "chain $chain $clocks [llength $members]"
    foreach element $members {
      lassign $element x y scan_input scan_output name
      $scan_input connect $previous
      set previous [output_net $scan_output ${name}_scan_q]
      set wire [expr {$wire + abs($x - [lindex $last_point 0]) + abs($y - [lindex $last_point 1])}]
      set last_point [list $x $y]
      puts $listing "  $name"
    }

    # The scan output is held at 0 outside test mode. Synthesis may have tied all scan outputs to one net,
    # so each port gets a net of its own.
    set out_port [$block findBTerm scan_out\[$chain\]]
    set tied [$out_port getNet]
    if {$tied ne "NULL"} {
      $out_port disconnect
      if {[llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
          set tie [$iterm getInst]
          $iterm disconnect
          set used 0
          foreach other [$tie getITerms] {
            set net [$other getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { set used 1 }
          }
          if {!$used} { odb::dbInst_destroy $tie }
        }
        odb::dbNet_destroy $tied
      }
    }
    set out_net [new_net scan_out_gated_$chain]
    $out_port connect $out_net
    set gate [odb::dbInst_create $block [find_master AND2x2_ASAP7_75t_$flavour] scan_out_gate_$chain]
    [$gate findITerm A] connect $scan_mode
    [$gate findITerm B] connect $previous
    [$gate findITerm Y] connect $out_net

    puts $summary [format "%-6d %-20s %-36s %8d %10.1f" $chain $clocks [lindex $tree 0] [llength $members] \
                     [expr {$wire / double($dbu)}]]
    incr chain
  }
}
close $listing
close $summary
