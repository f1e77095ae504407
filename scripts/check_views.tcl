source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CHECK_CORNER)
set_thread_count $::env(PNR_THREADS)

# DESIGN
# The routed block at one corner, with the handed-over parasitics and the constraints that its timing model
# was written from.
foreach lib [dict get [dict create SS $slow_libs FF $fast_libs] $corner] { read_liberty $lib }
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

# PORTS
# One input and one output of each interface.
set ports {
  link          {m2s_req_valid s2m_ndr_tag[0]}
  home_agent    {ha_fence_done_valid ha_req_addr[45]}
  snoop_filter  {sf_rsp_vector[0] sf_req_valid}
  drain         {drain_ready drain_data[511]}
  register      {reg_addr[2] reg_ack}
}
set forwarded_clocks {drain_clk reg_clk}

set output [open $::env(CHECK_TIMING) w]
puts $output "# corner\tinterface\tport\tarc\tedge\tps"
proc record {interface port arc edge value} {
  puts $::output [join [list $::corner $interface $port $arc $edge [format %.3f $value]] \t]
}
proc ps {seconds} { expr {$seconds * 1e12} }

# SETUP AND HOLD
# As the model counts them: the data delay from the port, less the capture clock's latency from the clk_core
# port, plus the register's setup time, or the reverse for hold. Both include the derates.
foreach {interface pair} $ports {
  set input [lindex $pair 0]
  foreach edge {rise fall} {
    foreach {arc side} {setup max hold min} {
      set worst {}
      # Every end is taken, since the ends of one input can lie in clocks whose required times differ, so
      # that the path of least slack need not give the model's largest setup or hold figure.
      foreach path [find_timing_paths -${edge}_from [get_ports $input] -path_delay $side -group_path_count 10000 \
                      -endpoint_path_count 1] {
        set start [lindex [get_property $path points] 0]
        if {[get_full_name [get_property $start pin]] ne $input} { error "a path from $input starts elsewhere" }
        set delay [expr {[get_property $path arrival] - [get_property $start arrival]}]
        set latency [ps [$path target_clk_delay]]
        set check [ps [$path margin]]
        set value [expr {$arc eq "setup" ? $delay - $latency + $check : $latency - $delay + $check}]
        if {$worst eq {} || $value > $worst} { set worst $value }
      }
      if {$worst eq {}} { error "no $arc path from $input" }
      record $interface $input $arc $edge $worst
    }
  }
}

# LEAST PERIOD
# Of the register paths within clk_core, with the derates, as the model's minimum_period.
with_output_to_variable text { report_clock_min_period -clocks clk_core }
if {![regexp {clk_core period_min = ([-0-9.]+)} $text -> period]} { error "no least period of clk_core" }
record clock clk_core minimum_period rise $period

# DELAYS
# The model's delay arcs carry no derate, so these are measured without one. Every clock of the block rises
# at time 0 of its waveform and falls half a clk_core period later, so an arrival is a delay from the clk_core
# edge.
unset_timing_derate
set half_period [expr {[get_property [get_clocks clk_core] period] / 2.0}]

foreach {interface pair} $ports {
  set port [lindex $pair 1]
  foreach edge {rise fall} {
    foreach {arc side} {output_max max output_min min} {
      set times [lmap path [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side -group_path_count 1] {
        get_property $path arrival
      }]
      if {$times eq {}} { error "no $side path to $port" }
      record $interface $port $arc $edge [tcl::mathfunc::$side {*}$times]
    }
  }
}

foreach port $forwarded_clocks {
  foreach edge {rise fall} {
    set offset [expr {$edge eq "rise" ? 0.0 : $half_period}]
    foreach side {max min} {
      set time [get_property [get_ports $port] arrival_${side}_$edge]
      if {$time eq {} || abs($time) > 1e20} { error "no clock arrival at $port" }
      record forwarded $port clock_$side $edge [expr {$time - $offset}]
    }
  }
}

# INSERTION
# Earliest and latest rising clock arrival at the register clock pins of clk_core and the clocks divided from it.
set earliest {}
set latest {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq {} || $late eq {} || abs($early) > 1e20 || abs($late) > 1e20} continue
  if {$earliest eq {} || $early < $earliest} { set earliest $early }
  if {$latest eq {} || $late > $latest} { set latest $late }
}
if {$earliest eq {}} { error "no register clock arrival" }
record clock clk_core insertion_min rise $earliest
record clock clk_core insertion_max rise $latest
close $output
