source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(PNR_THREADS)
set results $::env(PNR_DIR)
set reports $results/reports
file mkdir $reports

# DESIGN
# A stage that sets corners times slow and fast together, every other stage the slow corner alone.
if {[info exists corners]} {
  define_corners {*}$corners
  foreach lib $slow_libs { read_liberty -corner slow $lib }
  foreach lib $fast_libs { read_liberty -corner fast $lib }
} else {
  foreach lib $slow_libs { read_liberty $lib }
}
if {[info exists ::env(PNR_DB)]} {
  read_db $::env(PNR_DB)
} else {
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
  read_verilog $::env(PNR_NETLIST)
  link_design $design_top
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# A pattern in the SDC that matches nothing is only a warning to the timer, so the object queries are
# wrapped while the constraints are read, and the flow stops on any empty answer that was not -quiet.
# Stages after the clock tree read the file again, so that port budgets follow the tree.
proc read_constraints {} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::sdc_misses {}
  foreach command $queries {
    rename ::$command ::sdc_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [uplevel 1 [list ::sdc_COMMAND {*}$args]]
      if {$found eq {} && "-quiet" ni $args} { lappend ::sdc_misses "COMMAND [lindex $args end]" }
      return $found
    }]
  }
  set failed [catch { read_sdc $::env(PNR_SDC) } message]
  foreach command $queries {
    rename ::$command {}
    rename ::sdc_$command ::$command
  }
  if {$failed} { error $message }
  if {$::sdc_misses ne {}} {
    error "constraints that match nothing: [join $::sdc_misses {, }]"
  }
}
read_constraints
source $platform_dir/setRC.tcl
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
set_dont_use $layout_dont_use

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "no cell $name" }
  return $master
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "net $name exists" }
  return $net
}

# A netlist written from DEF joins a net to the port of the same name, so an inner net that carries a
# port's name would give that port a second driver. Such a net is renamed before every write.
proc free_port_names {} {
  foreach bterm [$::block getBTerms] {
    set net [$::block findNet [$bterm getName]]
    if {$net eq "NULL" || $net eq [$bterm getNet]} continue
    set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]_inner
    $net rename $name
    puts "inner net [$bterm getName] renamed $name"
  }
}

proc save_stage {name} {
  free_port_names
  write_db $::results/$name.odb
  write_def $::results/$name.def
}
