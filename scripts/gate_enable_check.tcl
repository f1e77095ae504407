source [file join [file dirname [info script]] .. flow settings.tcl]

# DESIGN
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(GATE_NETLIST)
link_design $::env(GATE_TOP)

# FAN-IN OF THE DIVIDER GATE ENABLES
# The timer's fan-in stops at a register's output, also where the register has an asynchronous set or clear
# pin, so the walk goes on from those pins by hand. An enable must start only at register clock pins: an input
# that reaches it through logic or through such a pin can change it inside the latch window, and the gate then
# passes a clipped or an extra pulse. The kit's registers clock on CLK and have their asynchronous pins here.
set async_pins {SETN RESETN}

proc reached_ports {pin async_pins} {
  set ports {}
  set registers 0
  set queue [list $pin]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue target]
    foreach object [get_fanin -to $target -flat -trace_arcs all] {
      set name [get_full_name $object]
      if {[llength [get_ports -quiet $name]]} {
        lappend ports $name
        continue
      }
      set instance [file dirname $name]
      if {[dict exists $seen $instance]} continue
      dict set seen $instance 1
      if {![llength [get_pins -quiet $instance/CLK]]} continue
      incr registers
      foreach async $async_pins {
        set async_pin [get_pins -quiet $instance/$async]
        if {[llength $async_pin]} { lappend queue $async_pin }
      }
    }
  }
  return [list [lsort -unique $ports] $registers]
}

set output [open $::env(GATE_REPORT) w]
puts $output "# input ports in the fan-in of each divider gate enable, through logic and through the registers'\
  asynchronous [join $async_pins { and }] pins"
set failed 0
foreach gate {u_clkrst.u_mem_gate.u_cell u_clkrst.u_reg_gate.u_cell} {
  set pin [get_pins -quiet $gate/ENA]
  if {[llength $pin] != 1} {
    puts $output "$gate/ENA: FAIL, no such pin"
    incr failed
    continue
  }
  lassign [reached_ports $pin $async_pins] ports registers
  if {[llength $ports] || $registers == 0} {
    puts $output "$gate/ENA: FAIL, $registers registers, input ports: [join $ports { }]"
    incr failed
  } else {
    puts $output "$gate/ENA: pass, $registers registers, no input port"
  }
}
puts $output [expr {$failed ? "GATE ENABLES FAIL" : "GATE ENABLES PASS"}]
close $output
