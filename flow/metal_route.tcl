source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(PNR_THREADS)
set results $::env(PNR_DIR)
set reports $results/reports

# DESIGN
# A scratch session from the patched DEF. Its database is thrown away: only the changed nets' wires are
# taken from it.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
read_def $::env(METAL_PATCHED_DEF)
set block [ord::get_db_block]
set handle [open $::env(METAL_NETS)]
set changed_nets [split [string trim [read $handle]] \n]
close $handle

# HELD WIRES
# An incremental route moves neighbouring wires and clock trunks whatever their wire type, so every net
# but the changed ones becomes special wiring with its own shapes, which the router only avoids.
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed_nets} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held nets: $held, changed nets: [llength $changed_nets]"

# ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose
detailed_route -output_drc $reports/metal_route_drc.rpt -droute_end_iter 64 -verbose 1
write_def $results/9_metal_routed_scratch.def
