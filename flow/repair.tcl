set ::env(PNR_DB) $::env(PNR_DIR)/3_place.odb
source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
# Every switching port gets a buffer of its own, so that no port meets logic directly. buffer_ports leaves
# out the scan outputs, which scan_mode holds constant here, so these get theirs by hand.
buffer_ports -buffer_cell $port_buffer
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set chain_net [$bterm getNet]
  $bterm disconnect
  $chain_net rename ${name}_chain
  set port_net [new_net [$bterm getName]]
  $bterm connect $port_net
  set inst [odb::dbInst_create $block [find_master $port_buffer] ${name}_buffer]
  [$inst findITerm A] connect $chain_net
  [$inst findITerm Y] connect $port_net
  lassign [$bterm getFirstPinLocation] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# SCAN MUXES
# Timing repair once remapped an asynchronous flop's scan mux to an AO21 as if scan_en were a constant, which
# broke its chain. The muxes are kept as built from here on, once their ports have their buffers.
foreach inst [$block getInsts] {
  if {[string match *_scan_mux [$inst getName]]} { $inst setDoNotTouch 1 }
}

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# PORT BUFFERS AFTER REPAIR
# Where placement repair had already buffered an input, buffer_ports took that buffer for the port's own and
# timing repair then removed it, leaving the port on logic. Such a port gets its buffer back here, kept
# (dont_touch) since the clock tree stage's repair removes it too, and named as buffer_ports names its own so
# that the hold steps find it. The clocks and scan_mode, which the constraints hold constant, keep none, as
# buffer_ports leaves them.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk_core clk_scan scan_mode}} continue
  set port_net [$bterm getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  if {![llength $loads]} continue
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set logic_net [new_net ${name}_logic]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $logic_net
  }
  set inst [odb::dbInst_create $block [find_master $port_buffer] input_${name}]
  [$inst findITerm A] connect $port_net
  [$inst findITerm Y] connect $logic_net
  lassign [$bterm getFirstPinLocation] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  puts "port buffer added at [$bterm getName]"
}
detailed_placement
check_placement -verbose

# REPAIRED TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/repair_setup.txt
report_tns -digits 3 > $reports/repair_summary.txt
report_wns -digits 3 >> $reports/repair_summary.txt
report_worst_slack -max -digits 3 >> $reports/repair_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/repair_summary.txt
report_design_area >> $reports/repair_summary.txt

save_stage 4_repair
