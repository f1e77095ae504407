source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(PNR_THREADS)
set step $::env(HANDOFF_STEP)
set out $::env(HANDOFF_DIR)
set source_db [file tail $::env(HANDOFF_DB)]
file mkdir $out

# The first line of a written view is replaced by one that names this script and the database.
proc stamp {path opener closer text} {
  set handle [open $path]
  set lines [split [read -nonewline $handle] \n]
  close $handle
  if {[string match "$opener*" [lindex $lines 0]]} { set lines [lrange $lines 1 end] }
  set handle [open $path w]
  puts $handle "$opener $text$closer"
  puts $handle [join $lines \n]
  close $handle
}

# LIBRARIES
# The sign-off corners. TT takes the same releases as SS, as FF does in settings.tcl.
proc corner_libs {corner} {
  switch $corner {
    SS { set libs $::slow_libs }
    FF { set libs $::fast_libs }
    TT { set libs [lmap lib $::slow_libs { string map {_SS_nldm_ _TT_nldm_} $lib }] }
    default { error "no corner $corner" }
  }
  foreach lib $libs {
    if {![file exists $lib]} { error "no library $lib for $corner" }
  }
  return $libs
}

if {$step in {model parasitics constraints}} {
  set corner $::env(HANDOFF_CORNER)
  foreach lib [corner_libs $corner] { read_liberty $lib }
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top [$block getName]

# PARASITICS
# Extracted ahead of the constraints, so that the reference register of each port budget is picked on the
# routed clock latencies, as sign-off picks it.
if {$step in {model parasitics constraints}} {
  source $platform_dir/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $rc_rules
}

# CONSTRAINTS
# The timing models are written without the drivers of boundary.sdc, since write_timing_model can count the
# clock port's driver into every arc. set_driving_cell is a no-op while a model's constraints are read.
proc read_mode_constraints {sdc keep_drivers} {
  set ::clock_tree_built 1
  set ::dropped_drivers 0
  if {!$keep_drivers} {
    rename ::set_driving_cell ::handoff_set_driving_cell
    proc ::set_driving_cell {args} { incr ::dropped_drivers }
  }
  set failed [catch { read_sdc $sdc } message]
  if {!$keep_drivers} {
    rename ::set_driving_cell {}
    rename ::handoff_set_driving_cell ::set_driving_cell
  }
  if {$failed} { error $message }
  set_propagated_clock [all_clocks]
  puts "read $sdc, $::dropped_drivers set_driving_cell left out"
}

switch $step {
  abstract {
    # ABSTRACT
    # The layout tool blocks the whole bounding box, the notch included, where the link layer is placed. Its
    # obstructions are replaced by the L itself on every layer that carries the block's wires or grid. M9 is
    # left free for the parent's straps onto the supply pins.
    write_abstract_lef -bloat_occupied_layers $out/abstract.lef
    set handle [open $out/abstract.lef]
    set text [read $handle]
    close $handle
    set obstruction_start [string first "\n  OBS\n" $text]
    if {$obstruction_start < 0} { error "no obstructions in the written abstract" }

    set points [[$block getDieAreaPolygon] getPoints]
    set xs [lsort -integer -unique [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
    set rectangles {}
    foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
      set middle [expr {($low + $high) / 2.0}]
      set crossings {}
      foreach point $points next [concat [lrange $points 1 end] [list [lindex $points 0]]] {
        lassign $point x1 y1
        lassign $next x2 y2
        if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} { lappend crossings $x1 }
      }
      foreach {left right} [lsort -integer $crossings] {
        lappend rectangles [list $left $low $right $high]
      }
    }

    set handle [open $out/$top.lef w]
    puts -nonewline $handle [string range $text 0 $obstruction_start]
    puts $handle "  OBS"
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
      puts $handle "    LAYER $layer ;"
      foreach rectangle $rectangles {
        puts $handle "      RECT [join [lmap value $rectangle { format %.3f [expr {double($value) / $dbu}] }]] ;"
      }
    }
    puts $handle "  END\nEND $top\nEND LIBRARY"
    close $handle
    file delete $out/abstract.lef
    stamp $out/$top.lef "#" "" "Abstract of $top from $source_db, written by make handoff (flow/handoff.tcl)."
    puts "abstract: [llength $rectangles] obstruction rectangles a layer"

    # NETLISTS
    # Physical-only cells are those without a signal pin: taps, fillers and decaps.
    set physical {}
    set physical_count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
      }
      if {!$signal} {
        incr physical_count
        if {[$master getName] ni $physical} { lappend physical [$master getName] }
      }
    }
    puts "netlist: $physical_count physical-only cells of [llength $physical] kinds: [lsort $physical]"
    write_verilog -remove_cells $physical $out/$top.v
    write_verilog -include_pwr_gnd $out/${top}_physical.v
  }

  parasitics {
    # PARASITICS
    write_spef $out/${top}_$corner.spef
  }

  model {
    # TIMING MODEL
    # The constraints it was written from are kept beside it for the check of the views.
    read_mode_constraints $::env(HANDOFF_SDC) 0
    write_sdc $out/model_$corner.sdc
    stamp $out/model_$corner.sdc "#" "" \
      "Constraints of the $corner timing model, from $source_db, without drivers, written by make handoff (flow/handoff.tcl)."
    set name ${top}_$corner
    write_timing_model -library_name $name -cell_name $top $out/$name.lib
    stamp $out/$name.lib "/*" " */" \
      "Timing model of $top at $corner in the func mode, from $source_db, written by make handoff (flow/handoff.tcl)."
  }

  constraints {
    # STANDALONE CONSTRAINTS
    # The mode's SDC is read whole and written back resolved, with every reference register and value as the
    # helper found them at this corner.
    set mode $::env(HANDOFF_MODE)
    read_mode_constraints $::env(HANDOFF_SDC) 1
    write_sdc $out/${top}_$mode.sdc
    stamp $out/${top}_$mode.sdc "#" "" \
      "Constraints of $top in the $mode mode, resolved on $source_db at $corner by make handoff (flow/handoff.tcl)."
  }

  spares {
    # SPARE MAP
    # Every spare cell and metal revision tie cell with its place, and for a spare flop the clock whose
    # ungated net feeds its tree branch, with the tree cells between them. A spare flop behind a clock gate
    # other than its domain's divider would clock only while that gate is open, so the map is not written.
    set roots [dict create]
    foreach {clock root} $spare_clock_roots { dict set roots $root $clock }
    proc clock_of {iterm roots} {
      set net [$iterm getNet]
      set path {}
      for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver {}
        foreach term [$net getITerms] {
          if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq {}} break
        if {[dict exists $roots [$driver getName]]} {
          return [list [dict get $roots [$driver getName]] [join [lreverse $path] " "]]
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          lappend path [$driver getName]
          set net [[$driver findITerm A] getNet]
        } else {
          error "[[$iterm getInst] getName] is clocked through [$driver getName] ($master)"
        }
      }
      error "no clock root behind [[$iterm getInst] getName]"
    }
    # A spare is used once a pin that the group ties (a gate's input, a flop's D, reset or set, a scan
    # mux's functional input) is on another net.
    proc spare_used {inst} {
      set master [[$inst getMaster] getName]
      if {[string match TIE* $master]} { return 0 }
      if {[string match *_scan_mux [$inst getName]]} {
        set pins B2
      } elseif {[string match SDF* $master]} {
        set pins D
      } elseif {[[$inst getMaster] isSequential]} {
        set pins {RESETN SETN}
      } else {
        set pins [lmap iterm [$inst getITerms] {
          expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]}
        }]
      }
      foreach pin $pins {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || ![regexp {^spare_\d+_(low|high)$} [$net getName]]} { return 1 }
      }
      return 0
    }
    set rows {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set master [$inst getMaster]
      if {[regexp {^spare_\d+_} $name]} {
        set use [expr {[spare_used $inst] ? "used" : "spare"}]
      } elseif {[regexp $metal_rev_pattern $name -> bit level]} {
        set use "metal_rev\[$bit\]"
      } else {
        continue
      }
      set clock -
      set tree -
      if {[$master isSequential]} { lassign [clock_of [$inst findITerm CLK] $roots] clock tree }
      set driven -
      if {[string match metal_rev* $use]} {
        set driven free
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            set driven used
          }
        }
      }
      lassign [$inst getLocation] x y
      lappend rows [list [string map {\\ {}} $name] [$master getName] $use $driven $clock \
                      [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] [$inst getOrient] $tree]
    }
    if {[llength $rows] == 0} { error "no spare cells in $source_db" }
    set handle [open $out/${top}_spares.csv w]
    puts $handle "# Spare cells and metal revision tie cells of $top from $source_db, written by make handoff (flow/handoff.tcl)."
    puts $handle "instance,cell,use,metal_rev_state,clock,x_um,y_um,orientation,clock_tree_cells"
    foreach row [lsort -dictionary -index 0 $rows] { puts $handle [join $row ,] }
    close $handle
    puts "spares: [llength $rows] cells in the map"
  }

  default { error "no step $step" }
}
