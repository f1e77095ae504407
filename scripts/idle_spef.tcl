source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $::env(IDLE_THREADS)

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
read_def $::env(IDLE_DEF)

# CUT RESISTANCE
# The technology LEF gives the cuts no resistance, and the extraction reads it from the database alone, so
# each via value of the kit's RC settings (kOhm) is written onto its cut layer (Ohm). The wire values of
# those settings serve estimates only and are left out.
rename set_layer_rc kit_set_layer_rc
proc set_layer_rc {args} {
  if {[dict exists $args -via]} {
    set layer [[ord::get_db_tech] findLayer [dict get $args -via]]
    $layer setResistance [expr {[dict get $args -resistance] * 1000.0}]
    puts "idle parasitics: [dict get $args -via] [$layer getResistance] Ohm"
  }
}
rename set_wire_rc kit_set_wire_rc
proc set_wire_rc {args} {}
source $platform_dir/setRC.tcl
rename set_layer_rc {}
rename kit_set_layer_rc set_layer_rc
rename set_wire_rc {}
rename kit_set_wire_rc set_wire_rc

# EXTRACTION
# The kit's rules hold one model, which stands for every corner, as in sign-off's power.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $rc_rules
write_spef $::env(IDLE_SPEF)
puts "idle parasitics: [llength [get_nets *]] nets written to $::env(IDLE_SPEF)"
