# SCAN FLOPS
# The kit's scan flops (SDFH, SDFL) have only QN, like the plain DFFHQN and DFFLQN that they replace, so function is kept and the
# chains invert at every stage. Flops with an asynchronous reset have no scan twin: they keep their cell and
# get a mux ahead of D. Synchronizers and divider counters stay off the chains.
proc replace_cell {inst master_name} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $::block [find_master $master_name] $name]
  foreach {pin net} $connections { [$new findITerm $pin] connect $net }
  return $new
}

set scan_enable [[$block findBTerm scan_en] getNet]
set scan_enable_low {}
set swapped 0
set inverted 0
set muxed 0
set unscanned {}
set unscannable {}

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL|SDF)} $master]} continue
  set excluded 0
  foreach pattern $scan_exclude_patterns {
    if {[regexp $pattern $name]} { set excluded 1 }
  }
  if {$excluded} {
    lappend unscanned "$name $master"
    continue
  }

  if {[regexp {^DFF(H|L)QN(x[0-9]+)_ASAP7_75t_(\w+)$} $master -> edge drive flavour]} {
    set flop [replace_cell $inst SDF${edge}${drive}_ASAP7_75t_$flavour]
    [$flop findITerm SE] connect $scan_enable
    incr swapped

  } elseif {[regexp {^DFFHQx4_ASAP7_75t_(\w+)$} $master -> flavour]} {
    # DFFHQx4 has Q, so D is inverted ahead of the QN scan flop.
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm Q] getNet]
    set clock [[$inst findITerm CLK] getNet]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [find_master SDFHx4_ASAP7_75t_$flavour] $name]
    set inverter [odb::dbInst_create $block [find_master INVx1_ASAP7_75t_$flavour] ${name}_scan_inv]
    set data_low [new_net ${name}_d_n]
    [$inverter findITerm A] connect $data
    [$inverter findITerm Y] connect $data_low
    [$flop findITerm D] connect $data_low
    [$flop findITerm QN] connect $output
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect $scan_enable
    incr inverted

  } elseif {[regexp {^DFFASRHQNx1_ASAP7_75t_(\w+)$} $master -> flavour]} {
    # D = scan_en ? SI : D, built from AO22 with an inverted enable; SI is joined when the chains are stitched.
    if {$scan_enable_low eq {}} {
      set scan_enable_low [new_net scan_en_n]
      set inverter [odb::dbInst_create $block [find_master INVx2_ASAP7_75t_$flavour] scan_en_inv]
      [$inverter findITerm A] connect $scan_enable
      [$inverter findITerm Y] connect $scan_enable_low
    }
    set data_pin [$inst findITerm D]
    set data [$data_pin getNet]
    set muxed_data [new_net ${name}_scan_d]
    set mux [odb::dbInst_create $block [find_master AO22x1_ASAP7_75t_$flavour] ${name}_scan_mux]
    $data_pin disconnect
    $data_pin connect $muxed_data
    [$mux findITerm A1] connect $scan_enable
    [$mux findITerm B1] connect $scan_enable_low
    [$mux findITerm B2] connect $data
    [$mux findITerm Y] connect $muxed_data
    incr muxed

  } else {
    lappend unscannable "$name $master"
  }
}

if {$unscannable ne {}} {
  error "flops without a scan form: [lrange $unscannable 0 4]"
}
set report [open $reports/scan_swap.txt w]
puts $report "swapped to SDFH or SDFL       $swapped"
puts $report "swapped with inverted D       $inverted"
puts $report "asynchronous, scan mux added  $muxed"
puts $report "left off the chains           [llength $unscanned]"
foreach line [lsort $unscanned] { puts $report "  $line" }
close $report
