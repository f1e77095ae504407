# SPARE CELLS AND METAL REVISION
# Placed after the first global placement and before the chains are stitched, so that the spare flops join
# the chains of their clock. Spare gates, their ties and the metal revision's tie pairs are locked and kept
# out of every repair. Spare flops stay free of dont_touch, since the tree builder has to reach them.
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

set row_height [dbu 0.27]
set site_width [dbu 0.054]

# ROW SAMPLES
# Points along the middle of the rows, 1 um apart, every fourth row. A group is placed only on one of them,
# and the lattice's cover is judged on them.
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box yMin] / $row_height) % 4 != 0} continue
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + [dbu 0.5]}]} {$x < [$box xMax]} {incr x [dbu 1.0]} {
    lappend samples [list $x $y]
  }
}
if {$samples eq {}} { error "no rows for spare cells" }

proc nearest_sample {x y} {
  set best {}
  foreach sample $::samples {
    lassign $sample sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $sample
      set best_distance $distance
    }
  }
  list {*}$best $best_distance
}

# CLOCK OF A REGISTER
# Traced back through buffers and clock gates to one of the roots in spare_clock_roots.
set root_clock [dict create]
foreach {clock root} $spare_clock_roots {
  set inst [$block findInst $root]
  if {$inst eq "NULL"} { error "no clock root $root" }
  dict set root_clock $root $clock
}

proc register_clock {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq {}} { return {} }
    if {[dict exists $::root_clock [$driver getName]]} { return [dict get $::root_clock [$driver getName]] }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set clock [register_clock [$inst findITerm CLK]]
  if {$clock eq {}} continue
  lassign [$inst getLocation] x y
  lappend registers [list $x $y $clock]
}

# DENSE REGIONS
# Rows beside each macro's pin edge, and the box that holds the middle 90 % of the drain and register logic.
set dense {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pin_xs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend pin_xs $x }
  }
  if {$pin_xs eq {}} continue
  set mean [expr {[tcl::mathop::+ {*}$pin_xs] / double([llength $pin_xs])}]
  if {$mean < ([$box xMin] + [$box xMax]) / 2.0} {
    lappend dense [list [expr {[$box xMin] - [dbu $spare_pin_strip]}] [$box yMin] [$box xMin] [$box yMax] pins]
  } else {
    lappend dense [list [$box xMax] [$box yMin] [expr {[$box xMax] + [dbu $spare_pin_strip]}] [$box yMax] pins]
  }
}
foreach {pattern label} {{^u_drain[./]} drain {^u_regs[./]} registers} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 20} { error "[llength $xs] cells match $pattern" }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {[llength $xs] / 20}]
  set high [expr {[llength $xs] - 1 - [llength $xs] / 20}]
  lappend dense [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high] $label]
}

proc region_of {x y} {
  foreach box $::dense {
    lassign $box x0 y0 x1 y1 label
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $label }
  }
  return base
}

# LATTICE
# Checkerboard points, every other one of a square grid that starts at the core's corner, so that no point
# of the core is further than one step from a lattice point. The finer lattice adds a point in a dense region
# where no group is within its step. Points in a macro move to the nearest row, or are dropped if none is near.
set core [$block getCoreArea]
set points {}
foreach {step wanted} [list $spare_step base $spare_dense_step dense] {
  set pitch [dbu $step]
  set columns [expr {([$core xMax] - [$core xMin]) / $pitch + 1}]
  set lines [expr {([$core yMax] - [$core yMin]) / $pitch + 1}]
  for {set line 0} {$line <= $lines} {incr line} {
    for {set column 0} {$column <= $columns} {incr column} {
      if {($line + $column) % 2} continue
      set x [expr {[$core xMin] + [dbu 1.7] + $column * $pitch}]
      set y [expr {[$core yMin] + [dbu 0.5] + $line * $pitch}]
      set region [region_of $x $y]
      if {$wanted eq "dense" && $region eq "base"} continue
      lassign [nearest_sample $x $y] sx sy distance
      if {$distance > $pitch / 2} continue
      if {$wanted eq "dense"} {
        set near 0
        foreach point $points {
          if {abs([lindex $point 0] - $sx) + abs([lindex $point 1] - $sy) < $pitch} { set near 1 }
        }
        if {$near} continue
      }
      lappend points [list $sx $sy [expr {$wanted eq "base" ? "base" : $region}]]
    }
  }
}

# HOLES
# Row points still out of reach, less a margin for the samples' spacing and legalization, get a group of
# their own. It goes to the row point near the first such point that brings the most of them into reach.
set cover [dbu [expr {$spare_reach - 1.5}]]
proc uncovered {candidates} {
  set left {}
  foreach sample $candidates {
    lassign $sample x y
    set covered 0
    foreach point $::points {
      if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $::cover} {
        set covered 1
        break
      }
    }
    if {!$covered} { lappend left $sample }
  }
  return $left
}
set open_samples [uncovered $samples]
while {$open_samples ne {}} {
  lassign [lindex $open_samples 0] x y
  set best {}
  foreach sample $samples {
    lassign $sample sx sy
    if {abs($sx - $x) + abs($sy - $y) > $cover / 2} continue
    set count 0
    foreach other $open_samples {
      if {abs([lindex $other 0] - $sx) + abs([lindex $other 1] - $sy) <= $cover} { incr count }
    }
    if {$best eq {} || $count > $best_count} {
      set best $sample
      set best_count $count
    }
  }
  lappend points [list {*}$best hole]
  set open_samples [uncovered $open_samples]
}

# GROUP CLOCKS
# A divided clock where at least a quarter of the registers within reach use it and its gate is near, the
# larger if both; else clk_core.
proc group_clock {x y} {
  set counts [dict create]
  set total 0
  set reach [dbu $::spare_reach]
  foreach register $::registers {
    lassign $register rx ry clock
    if {abs($rx - $x) + abs($ry - $y) <= $reach} {
      dict incr counts $clock
      incr total
    }
  }
  set best clk_core
  set best_count 0
  dict for {clock count} $counts {
    if {$clock eq "clk_core" || $count <= $best_count || 4 * $count < $total} continue
    set gate [$::block findInst [dict get $::spare_clock_roots $clock]]
    lassign [$gate getLocation] gx gy
    if {hypot($gx - $x, $gy - $y) > [dbu $::spare_divided_reach]} continue
    set best $clock
    set best_count $count
  }
  return $best
}

# GROUPS
# Three rows a group: the two flops with the scan mux, the small gates with the ties, the larger gates.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_enable_low [$block findNet scan_en_n]
if {$scan_enable_low eq "NULL"} { error "no net scan_en_n from scan insertion" }

proc add_cell {name master_name x y} {
  set inst [odb::dbInst_create $::block [find_master $master_name] $name]
  if {$inst eq "NULL"} { error "instance $name exists" }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::spare_insts $inst
  return $inst
}

# A divided clock that no group qualifies for takes the group with the most of its registers within reach,
# among those near its gate, so that every clock with registers has spare flops of its own.
set points [lsort -integer -index 0 [lsort -integer -index 1 $points]]
set point_clocks [lmap point $points { group_clock [lindex $point 0] [lindex $point 1] }]
foreach {clock root} $spare_clock_roots {
  if {$clock eq "clk_core" || $clock in $point_clocks} continue
  lassign [[$block findInst $root] getLocation] gx gy
  set best -1
  set best_count 0
  foreach point $points index [lsearch -all $point_clocks *] {
    lassign $point x y
    if {[lindex $point_clocks $index] ne "clk_core" || hypot($gx - $x, $gy - $y) > [dbu $spare_divided_reach]} continue
    set count 0
    foreach register $registers {
      lassign $register rx ry register_clock
      if {$register_clock eq $clock && abs($rx - $x) + abs($ry - $y) <= [dbu $spare_reach]} { incr count }
    }
    if {$count > $best_count} {
      set best $index
      set best_count $count
    }
  }
  if {$best >= 0} {
    lset point_clocks $best $clock
    puts "spares: $clock given to the group at point $best, $best_count of its registers within reach"
  }
}

set spare_insts {}
set groups {}
set index 0
foreach point $points clock $point_clocks {
  lassign $point x y region
  set name [format spare_%02d $index]
  set clock_net [[[$block findInst [dict get $spare_clock_roots $clock]] findITerm [expr {$clock eq "clk_core" ? "Y" : "GCLK"}]] getNet]
  set low [new_net ${name}_low]
  set high [new_net ${name}_high]
  set row_y [expr {($y / $row_height) * $row_height - $row_height}]
  set left [expr {(($x - [dbu 1.6]) / $site_width) * $site_width}]

  set cursor $left
  set scan_flop [add_cell ${name}_scan_flop $spare_scan_flop $cursor $row_y]
  incr cursor [[$scan_flop getMaster] getWidth]
  set mux [add_cell ${name}_reset_flop_scan_mux $spare_scan_mux $cursor $row_y]
  incr cursor [[$mux getMaster] getWidth]
  set reset_flop [add_cell ${name}_reset_flop $spare_reset_flop $cursor $row_y]
  [$scan_flop findITerm D] connect $low
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm CLK] connect $clock_net
  set mux_out [new_net ${name}_reset_flop_scan_d]
  [$mux findITerm A1] connect $scan_enable
  [$mux findITerm B1] connect $scan_enable_low
  [$mux findITerm B2] connect $low
  [$mux findITerm Y] connect $mux_out
  [$reset_flop findITerm D] connect $mux_out
  [$reset_flop findITerm CLK] connect $clock_net
  [$reset_flop findITerm RESETN] connect $high
  [$reset_flop findITerm SETN] connect $high

  set cursor $left
  set row 1
  set tie_low [add_cell ${name}_tie_low $spare_tie_low $cursor [expr {$row_y + $row_height}]]
  incr cursor [[$tie_low getMaster] getWidth]
  set tie_high [add_cell ${name}_tie_high $spare_tie_high $cursor [expr {$row_y + $row_height}]]
  incr cursor [[$tie_high getMaster] getWidth]
  [$tie_low findITerm L] connect $low
  [$tie_high findITerm H] connect $high
  foreach {role master_name} $spare_cells {
    set master [find_master $master_name]
    if {$cursor + [$master getWidth] > $left + [dbu 3.3]} {
      incr row
      set cursor $left
    }
    set gate [add_cell ${name}_$role $master_name $cursor [expr {$row_y + $row * $row_height}]]
    incr cursor [$master getWidth]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $low }
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  lappend groups [list $name $x $y $region $clock]
  incr index
}

# METAL REVISION
# Each bit's two tie cells stand side by side where the used one was placed.
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[regexp $metal_rev_pattern [$inst getName] -> bit level]} { dict set pairs $bit $level $inst }
}
if {[dict size $pairs] != 4} { error "[dict size $pairs] metal revision bits found, expected 4" }
dict for {bit pair} $pairs {
  if {[dict size $pair] != 2} { error "metal revision bit $bit has [dict size $pair] tie cells" }
  set used {}
  dict for {level inst} $pair {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        lappend used $inst
        $net setDoNotTouch 1
      }
    }
  }
  if {[llength $used] != 1} { error "metal revision bit $bit drives logic from [llength $used] tie cells" }
  lassign [[lindex $used 0] getLocation] x y
  set x [expr {($x / $site_width) * $site_width}]
  set y [expr {($y / $row_height) * $row_height}]
  set low [dict get $pair low]
  set high [dict get $pair high]
  $low setLocation $x $y
  $high setLocation [expr {$x + [[$low getMaster] getWidth]}] $y
  foreach inst [list $low $high] {
    $inst setPlacementStatus PLACED
    lappend spare_insts $inst
  }
}

# LEGALIZATION
# Each group is packed on whole sites in three rows, and moved along its rows, or up or down a row, until no
# cell meets a row end, a tap or another group. The other cells are legalized round them later.
set row_pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc fits {cells dx dy} {
  foreach cell $cells {
    lassign $cell inst x y width
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
    if {![dict exists $::row_pieces $y]} { return 0 }
    set inside 0
    foreach piece [dict get $::row_pieces $y] {
      lassign $piece x0 x1
      if {$x >= $x0 && $x + $width <= $x1} { set inside 1 }
    }
    if {!$inside} { return 0 }
    if {[dict exists $::taken $y]} {
      foreach span [dict get $::taken $y] {
        lassign $span x0 x1
        if {$x < $x1 && $x + $width > $x0} { return 0 }
      }
    }
  }
  return 1
}

proc settle {cells} {
  set offsets {}
  for {set step 0} {$step <= 200} {incr step} {
    foreach rows {0 -3 3 -6 6} {
      foreach sign {1 -1} {
        lappend offsets [list [expr {$sign * $step * $::site_width}] [expr {$rows * $::row_height}]]
      }
    }
  }
  foreach offset $offsets {
    lassign $offset dx dy
    if {![fits $cells $dx $dy]} continue
    foreach cell $cells {
      lassign $cell inst x y width
      set y [expr {$y + $dy}]
      foreach piece [dict get $::row_pieces $y] { $inst setOrient [lindex $piece 2] }
      $inst setLocation [expr {$x + $dx}] $y
      $inst setPlacementStatus LOCKED
      dict lappend ::taken $y [list [expr {$x + $dx}] [expr {$x + $dx + $width}]]
    }
    return [expr {abs($dx) + abs($dy)}]
  }
  error "no room for [[lindex $cells 0 0] getName]"
}

set members [dict create]
foreach inst $spare_insts {
  lassign [$inst getLocation] x y
  set key [lindex [split [$inst getName] _] 0]_[lindex [split [$inst getName] _] 1]
  if {[regexp $metal_rev_pattern [$inst getName] -> bit]} { set key metal_rev_$bit }
  dict lappend members $key [list $inst $x $y [[$inst getMaster] getWidth]]
}
set moved 0
dict for {key cells} $members {
  set moved [expr {max($moved, [settle $cells])}]
}
foreach inst $spare_insts {
  if {![[$inst getMaster] isSequential] && ![string match *_scan_mux [$inst getName]]} { $inst setDoNotTouch 1 }
}

# REACH
# Judged again on the legalized groups' middles, on every row and every half micron, with half a micron kept
# for a cell's own offset from its sample.
set middles {}
dict for {key cells} $members {
  if {[string match metal_rev_* $key]} continue
  set x0 {}
  foreach cell $cells {
    set box [[lindex $cell 0] getBBox]
    if {$x0 eq {}} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend middles [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set farthest 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [dbu 0.5]} {
    set nearest {}
    foreach middle $middles {
      set distance [expr {abs([lindex $middle 0] - $x) + abs([lindex $middle 1] - $y)}]
      if {$nearest eq {} || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_point [list [um $x] [um $y]]
    }
  }
}
if {$farthest > [dbu [expr {$spare_reach - 0.5}]]} {
  error "row point $farthest_point lies [um $farthest] um from the nearest spare group"
}

# REPORT
set is_spare [dict create]
foreach inst $spare_insts { dict set is_spare $inst 1 }
set area 0.0
set kinds [dict create]
set by_region [dict create]
set by_clock [dict create]
foreach inst $spare_insts {
  set master [$inst getMaster]
  if {[regexp $metal_rev_pattern [$inst getName]]} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  dict incr kinds [$master getName]
}
foreach group $groups {
  dict incr by_region [lindex $group 3]
  dict incr by_clock [lindex $group 4]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [dict exists $is_spare $inst]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set handle [open $reports/spares.txt w]
puts $handle [format "groups            %d" [llength $groups]]
puts $handle "by region         $by_region"
puts $handle "by clock          $by_clock"
puts $handle [format "spare cell area   %.2f um2, %.2f %% of the other cells' %.1f um2" $area [expr {100.0 * $area / $cell_area}] $cell_area]
puts $handle [format "largest move      %.2f um in legalization" [um $moved]]
puts $handle [format "farthest row point %.2f um from a group's middle (%s)" [um $farthest] $farthest_point]
dict for {kind count} $kinds { puts $handle [format "  %-28s %d" $kind $count] }
foreach group $groups {
  lassign $group name x y region clock
  puts $handle [format "%-10s %8.2f %8.2f %-10s %s" $name [um $x] [um $y] $region $clock]
}
dict for {bit pair} $pairs {
  lassign [[dict get $pair low] getLocation] x y
  lassign [[dict get $pair high] getLocation] hx hy
  if {$hy != $y || $hx - $x != [[[dict get $pair low] getMaster] getWidth]} {
    error "metal revision bit $bit: its tie cells are not side by side"
  }
  puts $handle [format "metal revision bit %d at %.3f %.3f" $bit [um $x] [um $y]]
}
close $handle
puts "spares: [llength $groups] groups, [format %.1f $area] um2, largest move [format %.2f [um $moved]] um"
