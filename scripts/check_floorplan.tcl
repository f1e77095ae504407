source [file join [file dirname [info script]] .. flow settings.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set report [open $::env(CHECK_REPORT) w]

proc microns {value} { expr {double($value) / $::dbu} }

# An item that a part lists in CHECK_OPEN is still judged and printed, as OPEN when it misses, and stands in
# signoff/pending with its reason instead of failing the check.
set open_items [expr {[info exists ::env(CHECK_OPEN)] ? $::env(CHECK_OPEN) : {}}]

proc verdict {ok item detail} {
  set open [expr {!$ok && $item in $::open_items}]
  set state [expr {$ok ? "ok" : ($open ? "OPEN" : "FAIL")}]
  set line [format "%-4s %-28s %s" $state $item [expr {$open ? "$detail, open in signoff/pending" : $detail}]]
  puts $::report $line
  puts $line
  if {!$ok && !$open} { incr ::failures }
}

proc near {a b tolerance} { expr {abs($a - $b) <= $tolerance} }

# OUTLINE
# The die must be an L: six corners, with the notch in the north-east.
# The corners come as a Tcl list or as a vector object, depending on the build of the database library.
set corners [[$block getDieAreaPolygon] getPoints]
set points {}
if {[string is list $corners] && [llength [lindex $corners 0]] == 2} {
  foreach corner $corners { lappend points [lmap value $corner { microns $value }] }
} else {
  for {set i 0} {$i < [$corners size]} {incr i} {
    set corner [$corners get $i]
    lappend points [list [microns [$corner getX]] [microns [$corner getY]]]
  }
}
if {[llength $points] > 1 && [lindex $points 0] eq [lindex $points end]} {
  set points [lrange $points 0 end-1]
}
set xs [lsort -real -unique [lmap point $points { lindex $point 0 }]]
set ys [lsort -real -unique [lmap point $points { lindex $point 1 }]]
set is_l [expr {[llength $points] == 6 && [llength $xs] == 3 && [llength $ys] == 3}]
if {$is_l} {
  lassign $xs west notch_x east
  lassign $ys south south_height north
  set is_l [expr {[lsearch -exact $points [list $notch_x $north]] >= 0
                  && [lsearch -exact $points [list $east $south_height]] >= 0
                  && [lsearch -exact $points [list $east $north]] < 0}]
}
verdict $is_l outline "die corners $points"
if {!$is_l} {
  close $report
  error "the die is not an L with its notch in the north-east"
}
set width [expr {$east - $west}]
set height [expr {$north - $south}]
set drawn_notch_width [expr {$east - $notch_x}]
set drawn_notch_height [expr {$north - $south_height}]
set m $core_margin
set core_area [expr {($width - 2 * $m) * ($height - 2 * $m) - $drawn_notch_width * $drawn_notch_height}]
verdict [expr {[near $west 0 0.0005] && [near $south 0 0.0005] && [near $width $die_width 0.0005]
               && [near $height $die_height 0.0005]}] outline_size \
  [format "%.3f x %.3f um (stated %.3f x %.3f um)" $width $height $die_width $die_height]
verdict [expr {[near $drawn_notch_width $notch_width 0.0005] && [near $drawn_notch_height $notch_height 0.0005]}] \
  notch_size [format "%.3f x %.3f um (stated %.3f x %.3f um)" $drawn_notch_width $drawn_notch_height \
  $notch_width $notch_height]
set core_x0 $east
set core_y0 $north
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_x0 [expr {min($core_x0, [microns [$box xMin]])}]
  set core_y0 [expr {min($core_y0, [microns [$box yMin]])}]
}
verdict [expr {[near $core_x0 $core_margin 0.0005] && [near $core_y0 $core_margin 0.0005]}] core_margin \
  [format "rows start at %.3f, %.3f um (stated margin %.3f um)" $core_x0 $core_y0 $core_margin]

# UTILIZATION
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $tap_master} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set starting [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$starting eq "NULL"} {
  verdict 0 starting_utilization "the database does not record the synthesized cell area"
} else {
  set starting_utilization [expr {([$starting getValue] + $macro_area) / $core_area}]
  verdict [expr {$starting_utilization <= $core_utilization + 0.0005}] starting_utilization \
    [format "%.1f %% (at most %.1f %%)" [expr {100 * $starting_utilization}] [expr {100 * $core_utilization}]]
}
set placed_utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
verdict [expr {$placed_utilization <= $place_utilization_limit}] placed_utilization \
  [format "%.1f %% with taps (limit %.1f %%)" [expr {100 * $placed_utilization}] [expr {100 * $place_utilization_limit}]]

# MACROS
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found
}

proc box_of {inst} {
  set box [$inst getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

set data_banks [macros_of fakeram_256x128]
set side_banks [macros_of fakeram_256x64]
set hold_queue [macros_of fakeregfile_32x46]
set tracker [macros_of fakeregfile_64x64]
verdict [expr {[llength $data_banks] == 4 && [llength $side_banks] == 2 && [llength $hold_queue] == $hold_queue_macros
               && [llength $tracker] == 1}] macro_count \
  "[llength $data_banks] 256x128, [llength $side_banks] 256x64, [llength $hold_queue] 32x46, [llength $tracker] 64x64"

# Banks, west to east, with the orientation that turns their pin edge (west in R0) towards a channel.
set columns [list [lindex $data_banks 0] MY [lindex $data_banks 1] R0 [lindex $data_banks 2] MY \
               [lindex $data_banks 3] R0 [lindex $side_banks 0] MY [lindex $side_banks 1] MY]
set bank_row_y {}
foreach {inst orientation} $columns {
  if {$inst eq {}} continue
  lassign [box_of $inst] x0 y0 x1 y1
  verdict [expr {[$inst getOrient] eq $orientation}] orientation "[$inst getName] [$inst getOrient], wants $orientation"
  verdict [expr {$y1 <= $south_height - $m && $y0 >= $south + $m}] bank_in_south_arm \
    [format "%s at y %.3f to %.3f" [$inst getName] $y0 $y1]
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macro_fixed "[$inst getName] [$inst getPlacementStatus]"
}
lassign [box_of [lindex $data_banks 0]] d0x0 - d0x1 -
lassign [box_of [lindex $data_banks 1]] d1x0 - d1x1 -
lassign [box_of [lindex $data_banks 2]] d2x0 - d2x1 -
lassign [box_of [lindex $data_banks 3]] d3x0 - d3x1 -
lassign [box_of [lindex $side_banks 0]] cmx0 - cmx1 -
set channels [list D0-D1 [expr {$d1x0 - $d0x1}] D2-D3 [expr {$d3x0 - $d2x1}]]
if {$bank_row_west eq {}} {
  lappend channels CM-edge [expr {$east - $m - $cmx1}]
} else {
  verdict [expr {[near $d0x0 $bank_row_west 0.0005] && $east - $m - $cmx1 >= $pin_channel - 0.5}] bank_row \
    [format "first column at x %.3f um (stated %.3f um), %.3f um east of the last" $d0x0 $bank_row_west \
    [expr {$east - $m - $cmx1}]]
}
foreach {name gap} $channels {
  verdict [expr {$gap >= $pin_channel - 0.5 && $gap <= $pin_channel + 1.0}] pin_channel \
    [format "%s %.3f um (target %.1f um)" $name $gap $pin_channel]
}
# A second hold-queue bank stands west of the first across a pin channel, with the same rows.
set hold_banks {{} {}}
foreach inst $hold_queue {
  verdict [expr {[$inst getOrient] eq "R0"}] orientation "[$inst getName] [$inst getOrient], wants R0"
  lassign [box_of $inst] x0 y0 x1 y1
  verdict [expr {$y0 >= $south_height + $m && $y1 <= $north - $m}] hold_queue_in_north_arm \
    [format "%s at y %.3f to %.3f" [$inst getName] $y0 $y1]
  lset hold_banks [regexp {_high[./]} [$inst getName]] end+1 $inst
}
if {[lindex $hold_banks 1] ne {}} {
  lassign [box_of [lindex $hold_banks 0 0]] east_x0 east_y0 - -
  lassign [box_of [lindex $hold_banks 1 0]] - west_y0 west_x1 -
  set gap [expr {$east_x0 - $west_x1}]
  verdict [expr {$gap >= $pin_channel - 0.5 && $gap <= $pin_channel + 1.0 && [near $east_y0 $west_y0 0.0005]}] \
    pin_channel [format "hold-queue banks %.3f um (target %.1f um)" $gap $pin_channel]
}
foreach inst $tracker {
  verdict [expr {[$inst getOrient] eq "MY"}] orientation "[$inst getName] [$inst getOrient], wants MY"
  lassign [box_of $inst] x0 y0 x1 y1
  verdict [expr {$y0 >= $south_height && $x1 <= $notch_x - $m && $notch_x - $x1 <= $link_gap + 2}] \
    tracker_at_notch [format "east edge %.3f um from the notch's west edge" [expr {$notch_x - $x1}]]
}

# KEEP-OUTS
# Every macro has a blockage over its halo, and no other cell lies in it.
set blockages [$block getBlockages]
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { lappend cells [box_of $inst] }
}
foreach inst [concat $data_banks $side_banks $hold_queue $tracker] {
  lassign [box_of $inst] x0 y0 x1 y1
  set hx0 [expr {$x0 - $macro_halo + 0.001}]
  set hy0 [expr {$y0 - $macro_halo + 0.001}]
  set hx1 [expr {$x1 + $macro_halo - 0.001}]
  set hy1 [expr {$y1 + $macro_halo - 0.001}]
  set covered 0
  foreach blockage $blockages {
    set box [$blockage getBBox]
    if {[microns [$box xMin]] <= $hx0 && [microns [$box yMin]] <= $hy0
        && [microns [$box xMax]] >= $hx1 && [microns [$box yMax]] >= $hy1} { set covered 1 }
  }
  set intruders 0
  foreach cell $cells {
    lassign $cell cx0 cy0 cx1 cy1
    if {$cx0 < $hx1 && $cx1 > $hx0 && $cy0 < $hy1 && $cy1 > $hy0} { incr intruders }
  }
  verdict [expr {$covered && $intruders == 0}] keep_out \
    "[$inst getName]: halo [expr {$covered ? {blocked} : {not blocked}}], $intruders cells inside"
}

# PIN SIDES
proc port_edge {bterm} {
  upvar west west east east south south north north notch_x notch_x south_height south_height
  set box [$bterm getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  if {[near $x0 $west 0.001]} { return [list west [expr {($y0 + $y1) / 2}]] }
  if {[near $y0 $south 0.001]} { return [list south [expr {($x0 + $x1) / 2}]] }
  if {[near $x1 $notch_x 0.001] && $y0 >= $south_height} { return [list notch_west [expr {($y0 + $y1) / 2}]] }
  if {[near $y1 $south_height 0.001] && $x0 >= $notch_x} { return [list notch_south [expr {($x0 + $x1) / 2}]] }
  return [list none 0]
}

set edges {}
foreach group $west_pins { lappend edges $group west }
foreach group $notch_west_pins { lappend edges $group notch_west }
foreach group $notch_south_pins { lappend edges $group notch_south }
foreach group $south_pins { lappend edges $group south }
set wrong {}
set counts [dict create]
set allowed_layers [concat $pin_layers_horizontal $pin_layers_vertical]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set wanted none
  foreach {group edge} $edges {
    foreach pattern $group {
      if {$wanted eq "none" && [string match $pattern $name]} { set wanted $edge }
    }
  }
  lassign [port_edge $bterm] edge position
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$edge ne $wanted || $layer ni $allowed_layers} {
    lappend wrong "$name on $edge ($layer), wants $wanted"
    continue
  }
  dict incr counts $edge
  if {[string match ha_rwd_* $name] && $position > $south_height} { lappend wrong "$name beside the north arm" }
  if {$edge eq "south" && $position > $south_pin_share * $width} { lappend wrong "$name east of the south edge's share" }
  if {[regexp {^(clk_|rst_|scan_)} $name] && abs($position - $height / 2) > 0.1 * $height} {
    lappend wrong [format "%s %.1f um from the middle of the west edge" $name [expr {$position - $height / 2}]]
  }
}
verdict [expr {$wrong eq {}}] pin_sides "[dict get $counts] [lrange $wrong 0 5]"

# PIN TABLE
# Every pin has the edge, layer, centre and size that the stated pin table gives, so that the edges and the
# order along them are those that chip integration was given.
set stated [dict create]
set order {}
set handle [open $pin_table]
foreach line [split [read $handle] \n] {
  if {$line eq {} || [string index $line 0] eq "#"} continue
  set fields [split $line ,]
  if {[llength $fields] != 7} { error "pin table line not read: $line" }
  dict set stated [lindex $fields 0] [lrange $fields 1 end]
  dict lappend order [lindex $fields 1] [lindex $fields 0]
}
close $handle
set moved {}
set drawn [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lassign [list [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]] x0 y0 x1 y1
  lassign [port_edge $bterm] edge position
  dict lappend drawn $edge [list $position $name]
  if {![dict exists $stated $name]} {
    lappend moved "$name is not in the table"
    continue
  }
  lassign [dict get $stated $name] stated_edge layer x y width height
  if {$edge ne $stated_edge || [[$shape getTechLayer] getName] ne $layer
      || ![near [expr {($x0 + $x1) / 2}] $x 0.0005] || ![near [expr {($y0 + $y1) / 2}] $y 0.0005]
      || ![near [expr {$x1 - $x0}] $width 0.0005] || ![near [expr {$y1 - $y0}] $height 0.0005]} {
    lappend moved [format "%s on %s %s at %.4f %.4f, stated %s %s at %s %s" $name $edge \
                     [[$shape getTechLayer] getName] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] \
                     $stated_edge $layer $x $y]
  }
  dict unset stated $name
}
foreach name [dict keys $stated] { lappend moved "$name is in the table but not in the design" }
dict for {edge pins} $drawn {
  set along [lmap pin [lsort -real -index 0 $pins] { lindex $pin 1 }]
  if {![dict exists $order $edge] || $along ne [dict get $order $edge]} { lappend moved "pin order on $edge differs" }
}
verdict [expr {$moved eq {}}] pin_table "[llength [$block getBTerms]] ports against $pin_table [lrange $moved 0 4]"

# SCAN CHAINS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return {}
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# Loads of a net, looking through the buffers and inverters that repair has put in.
proc loads_of {net} {
  set loads {}
  set pending [list $net]
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Driver of a net, looking back through buffers and inverters.
proc source_of {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq {} || ![is_repeater [$driver getInst]]} { return $driver }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}

proc tree_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq {}} { return port }
    set source [$driver getInst]
    if {[regexp $::clock_root_pattern [$source getName]]} { return [$source getName] }
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      return [$source getName]
    }
  }
  return unresolved
}

set on_chain [dict create]
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set in_port [$block findBTerm scan_in\[$chain\]]
  set out_port [$block findBTerm scan_out\[$chain\]]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    lappend chain_faults "chain $chain has no ports"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set trees {}
  while {1} {
    set next {}
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" && [string match SDF* $master]} {
        set next $inst
      } elseif {$pin eq "A2" && [string match *_scan_mux [$inst getName]]} {
        foreach load [loads_of [[$inst findITerm Y] getNet]] {
          if {[[$load getMTerm] getName] eq "D"} { set next [$load getInst] }
        }
      }
    }
    if {$next eq {}} break
    if {[dict exists $on_chain [$next getName]]} {
      lappend chain_faults "chain $chain meets [$next getName] twice"
      break
    }
    dict set on_chain [$next getName] $chain
    lappend trees [tree_of $next]
    incr length
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  set gate [source_of [$out_port getNet]]
  set gated 0
  if {$gate ne {}} {
    set gate_inst [$gate getInst]
    set gate_loads {}
    if {$net ne "NULL"} { set gate_loads [loads_of $net] }
    set mode_loads [loads_of [[$block findBTerm scan_mode] getNet]]
    set gated [expr {[string match AND* [[$gate_inst getMaster] getName]]
                     && [lsearch -exact $gate_loads [$gate_inst findITerm B]] >= 0
                     && [lsearch -exact $mode_loads [$gate_inst findITerm A]] >= 0}]
  }
  if {!$gated} { lappend chain_faults "chain $chain does not end in a scan_mode gate at scan_out\[$chain\]" }
  if {[llength [lsort -unique $trees]] != 1} {
    lappend chain_faults "chain $chain crosses clock trees: [lsort -unique $trees]"
  }
  lappend lengths $length
}
set missing 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set scannable [expr {[string match SDF* $master]
                       || ([string match DFFASRHQN* $master] && [$block findInst ${name}_scan_mux] ne "NULL")}]
  set excluded 0
  foreach pattern $scan_exclude_patterns {
    if {[regexp $pattern $name]} { set excluded 1 }
  }
  if {[regexp {^(DFF|DHL|DLL)} $master] && !$scannable && !$excluded} {
    lappend chain_faults "$name ($master) is neither scanned nor listed"
  }
  if {$scannable && ![dict exists $on_chain $name]} { incr missing }
}
if {$missing} { lappend chain_faults "$missing scan flops on no chain" }
verdict [expr {$chain_faults eq {}}] scan_chains \
  "[llength $lengths] chains, [dict size $on_chain] flops, lengths $lengths [lrange $chain_faults 0 4]"
if {$lengths ne {}} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  verdict [expr {$longest <= 1.5 * [dict size $on_chain] / double($scan_chain_count)}] scan_balance \
    "longest $longest, shortest $shortest"
}

# DIVIDED CLOCKS
# Every register behind a divider gate lies within reach of the gate, which sits at the clock root.
set farthest 0.0
set farthest_name {}
dict for {name chain} $on_chain {
  set inst [$block findInst $name]
  set tree [$block findInst [tree_of $inst]]
  if {$tree eq "NULL" || ![string match ICG* [[$tree getMaster] getName]]} continue
  set a [$inst getBBox]
  set b [$tree getBBox]
  set distance [microns [expr {hypot(([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2.0,
                                     ([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax]) / 2.0)}]]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_name $name
  }
}
verdict [expr {$farthest <= $root_reach}] divided_clock_reach \
  [format "farthest %.1f um (%s), limit %.1f um" $farthest $farthest_name $root_reach]

# ROUTING LAYERS
set limits [open [file join [file dirname [info script]] .. signoff $limits_name.limits.toml]]
set top_layer {}
foreach line [split [read $limits] \n] {
  regexp {^\s*top_layer\s*=\s*"(\w+)"} $line -> top_layer
}
close $limits
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set highest [lindex [split $signal_layers -] end]
verdict [expr {[[$tech findLayer $highest] getRoutingLevel] <= $top_level}] signal_layers \
  "flow routes signals on $signal_layers, limit $top_layer"
set high_pins [lmap layer $allowed_layers { expr {[[$tech findLayer $layer] getRoutingLevel] > $top_level ? $layer : [continue]} }]
verdict [expr {$high_pins eq {}}] pin_layers "pins on $allowed_layers, limit $top_layer"
close $report
if {$failures} {
  error "$failures floorplan checks failed, see $::env(CHECK_REPORT)"
}
