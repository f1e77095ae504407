source [file join [file dirname [info script]] setup.tcl]

proc microns {value} { expr {double($value) / $::dbu} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }

proc macros_of {master_name count} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master_name, found [llength $found]"
  }
  lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found
}

# AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area

# OUTLINE
set site_width 0.054
set row_height 0.27
set margin $core_margin
set data_banks [macros_of fakeram_256x128 4]
set side_banks [macros_of fakeram_256x64 2]
set bank_height [microns [[[lindex $data_banks 0] getMaster] getHeight]]
set bank_width [microns [[[lindex $data_banks 0] getMaster] getWidth]]
set south_height [expr {$die_height - $notch_height}]
set notch_x [expr {$die_width - $notch_width}]
if {$bank_height + $rows_above_banks + $rows_below_banks + 2 * $margin > $south_height + 1e-6} {
  error "the south arm of $south_height um is too low for a bank column with its rows"
}

set core_east [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
set core_notch_x [expr {$notch_x - $margin}]
set core_notch_y [expr {$south_height - $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width 0 $die_width $south_height $notch_x $south_height $notch_x $die_height 0 $die_height] \
  -core_area [list $margin $margin $core_east $margin $core_east $core_notch_y $core_notch_x $core_notch_y \
                $core_notch_x $core_top $margin $core_top]
source $platform_dir/openRoad/make_tracks.tcl

set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin) - $notch_width * $notch_height}]
set outline [open $reports/floorplan.txt w]
puts $outline [format "bounding box      %.3f x %.3f um" $die_width $die_height]
puts $outline [format "notch             %.3f x %.3f um" $notch_width $notch_height]
puts $outline [format "south arm         %.3f x %.3f um" $die_width $south_height]
puts $outline [format "north arm         %.3f x %.3f um" $notch_x $notch_height]
puts $outline [format "cell area         %.1f um2" $cell_area]
puts $outline [format "macro area        %.1f um2" $macro_area]
puts $outline [format "core area         %.1f um2" $core_area]
puts $outline [format "utilization       %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# LOG BANKS
# One row of five columns against the east end of the south arm. Columns face each other in pairs across a
# pin channel (MY has its pins on the east edge), and the two 256x64 banks share the last column.
set grid_x 0.432                       ;# sites and M5 tracks
set grid_y 2.16                        ;# rows and M4 tracks
set columns [list \
  [list [lindex $data_banks 0]] MY $pin_channel \
  [list [lindex $data_banks 1]] R0 $back_gap \
  [list [lindex $data_banks 2]] MY $pin_channel \
  [list [lindex $data_banks 3]] R0 $back_gap \
  $side_banks MY $pin_channel]

# Each column starts on the site grid, so the row is measured with the same rounding, and the last pin
# channel against the core edge keeps its full width.
set row_width 0.0
foreach {column orientation gap} [lrange $columns 0 end-3] {
  set row_width [snap_up [expr {$row_width + $bank_width + $gap}] $grid_x]
}
set row_width [expr {$row_width + $bank_width + $pin_channel}]
if {$bank_row_west eq {}} {
  set bank_x [snap_down [expr {$core_east - $row_width}] $grid_x]
} else {
  set bank_x $bank_row_west
  if {$bank_x + $row_width > $core_east + 1e-6} {
    error "the bank row from x $bank_x um does not fit in the south arm"
  }
}
set bank_y [snap_up [expr {$margin + $rows_below_banks}] $grid_y]
if {$bank_x < $margin + $drain_width} {
  error "the log banks leave [format %.1f [expr {$bank_x - $margin}]] um of the south arm to the drain logic"
}
set x $bank_x
foreach {column orientation gap} $columns {
  set y $bank_y
  foreach inst $column {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts $outline [format "%-30s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
    set y [expr {$y + [microns [[$inst getMaster] getHeight]] + $stack_gap}]
  }
  set x [snap_up [expr {$x + $bank_width + $gap}] $grid_x]
}

# HOLD QUEUE AND TRACKER
# Beside the notch's west edge at the top of the north arm. The tracker faces the notch, where BIRsp enters
# and BISnp leaves, and the hold queue stands back to back with it, facing the conflict table. A second bank
# of the hold queue takes a column of its own further west, across a pin channel.
set tracker [macros_of fakeregfile_64x64 1]
set hold_queue [macros_of fakeregfile_32x46 $hold_queue_macros]
set tracker_width [microns [[$tracker getMaster] getWidth]]
set tracker_height [microns [[$tracker getMaster] getHeight]]
set tracker_x [snap_down [expr {$notch_x - $margin - $link_gap - $tracker_width}] $grid_x]
set tracker_y [snap_down [expr {$core_top - $rows_above_north_macros - $tracker_height}] $grid_y]
place_macro -macro_name [$tracker getName] -location [list $tracker_x $tracker_y] -orientation MY -exact
$tracker setPlacementStatus FIRM
puts $outline [format "%-30s %-16s %8.3f %8.3f %s" [$tracker getName] fakeregfile_64x64 $tracker_x $tracker_y MY]
set hold_width [microns [[[lindex $hold_queue 0] getMaster] getWidth]]
set hold_height [microns [[[lindex $hold_queue 0] getMaster] getHeight]]
set hold_x [snap_down [expr {$tracker_x - $back_gap - $hold_width}] $grid_x]
set hold_top [snap_down [expr {$core_top - $rows_above_north_macros - 2 * $hold_height}] $grid_y]
set hold_columns {{} {}}
foreach inst $hold_queue {
  lset hold_columns [regexp {_high[./]} [$inst getName]] end+1 $inst
}
foreach column $hold_columns {
  if {$column eq {}} continue
  set hold_y $hold_top
  foreach inst $column {
    place_macro -macro_name [$inst getName] -location [list $hold_x $hold_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts $outline [format "%-30s %-16s %8.3f %8.3f %s" [$inst getName] fakeregfile_32x46 $hold_x $hold_y R0]
    set hold_y [expr {$hold_y + $hold_height}]
  }
  set hold_x [snap_down [expr {$hold_x - $pin_channel - $hold_width}] $grid_x]
}
close $outline

# KEEP-OUTS
# Rows are cut around every macro, and a hard blockage over the same halo keeps global placement out of it.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] $inst
}

# DRAIN CORNER
# Every SRAM read bit enters the drain strip at its east edge, and the drain pins leave along the south edge
# below the first bank, so detailed routing stalled at the corner where the two meet. A soft blockage keeps
# global placement out of the rows below the bank's south-west corner.
set corner [odb::dbBlockage_create $block [expr {round(($bank_x - $drain_corner) * $dbu)}] \
  [expr {round($margin * $dbu)}] [expr {round(($bank_x + $drain_corner) * $dbu)}] \
  [expr {round(($bank_y - $macro_halo) * $dbu)}]]
$corner setSoft

# TAPS
# Every row piece gets a tap at each end, so the short rows in the pin channels are covered too.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# PINS
# Each pin goes where the stated pin table puts it. make pin-plan writes the table from the edge groups of
# the settings (flow/pin_plan.tcl), once, so that chip integration keeps the same pins from run to run.
if {[info exists ::env(PIN_PLAN)]} {
  source [file join [file dirname [info script]] pin_plan.tcl]
}
set handle [open $pin_table]
foreach line [split [read $handle] \n] {
  if {$line eq {} || [string index $line 0] eq "#"} continue
  lassign [split $line ,] pin edge layer x y width height
  if {[$block findBTerm $pin] eq "NULL"} {
    error "the pin table names $pin, which the netlist does not have"
  }
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
close $handle

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {$unplaced ne {}} {
  error "ports without an edge: [lrange $unplaced 0 9]"
}

# CLOCK ROOT
# The root mux, divider gates, their counters and the forwarded-clock drivers are packed into the rows at the
# middle of the west edge, next to the clock pins, and fixed there. Placement regions are not used because
# global placement counts every fixed cell of the core against a region's free area.
proc pack_cells {insts x_low y_low x_high y_high} {
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y_low && [$box yMax] <= $y_high && [$box xMin] < $x_high && [$box xMax] > $x_low} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set pending $insts
  foreach entry $rows {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site_width [$row getSpacing]
    set taken {}
    foreach inst [$::block getInsts] {
      if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
      set other [$inst getBBox]
      if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
        lappend taken [list [$other xMin] [$other xMax]]
      }
    }
    set x [expr {max($x_low, [$box xMin])}]
    set x [expr {[$box xMin] + (($x - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
    while {$pending ne {}} {
      set inst [lindex $pending 0]
      set width [[$inst getMaster] getWidth]
      if {$x + $width > min($x_high, [$box xMax])} break
      set clash {}
      foreach span $taken {
        if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} { set clash [lindex $span 1] }
      }
      if {$clash ne {}} {
        set x [expr {[$box xMin] + (($clash - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      lappend taken [list $x [expr {$x + $width}]]
      set x [expr {$x + $width}]
      set pending [lrange $pending 1 end]
    }
  }
  if {$pending ne {}} { error "[llength $pending] cells do not fit in the box" }
}

set root_cells {}
foreach inst [$block getInsts] {
  if {[regexp $clock_root_pattern [$inst getName]]} { lappend root_cells $inst }
}
foreach port $forwarded_clocks {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getInst] ni $root_cells} { lappend root_cells [$iterm getInst] }
  }
}
if {$root_cells eq {}} {
  error "no instance matches $clock_root_pattern"
}
set root_cells [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $root_cells]
lassign $clock_root_size root_width root_height
set root_y [expr {($die_height - $root_height) / 2}]
pack_cells $root_cells [expr {round($margin * $dbu)}] [expr {round($root_y * $dbu)}] \
  [expr {round(($margin + $root_width) * $dbu)}] [expr {round(($root_y + $root_height) * $dbu)}]

source [file join [file dirname [info script]] scan_swap.tcl]

# DRAIN
# The drain pipeline runs on clk_mem, whose registers must stay near the root, so its cells are kept in a
# strip west of the banks, sized for them at a density of its own. Global placement keeps other cells out
# of a region, hence the fit. The scan flops are in by now, so the group holds the cells that are placed.
set drain_cells {}
set drain_area 0.0
foreach inst [$block getInsts] {
  if {[regexp $drain_pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
    lappend drain_cells $inst
    set master [$inst getMaster]
    set drain_area [expr {$drain_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
if {$drain_cells eq {}} {
  error "no instance matches $drain_pattern"
}
set drain_east [expr {$bank_x - $macro_halo}]
set drain_west [snap_down [expr {$drain_east - $drain_area / ($drain_density * ($core_notch_y - $margin))}] $site_width]
set region [odb::dbRegion_create $block drain]
odb::dbBox_create $region [expr {round($drain_west * $dbu)}] [expr {round($margin * $dbu)}] \
  [expr {round($drain_east * $dbu)}] [expr {round($core_notch_y * $dbu)}]
set group [odb::dbGroup_create $region drain]
foreach inst $drain_cells { $group addInst $inst }
set outline [open $reports/floorplan.txt a]
puts $outline [format "drain region      x %.3f to %.3f um, %d cells, %.1f um2" $drain_west $drain_east \
                 [llength $drain_cells] $drain_area]
close $outline

save_stage 1_floorplan
