gating_01: macro clock gating check of bise_long_reach and its bad inputs
=========================================================================

The gating check (``make long-reach-gating-rtl`` and
``make long-reach-gating-netlist``, scripts ``gating_check.py`` and
``gating_monitor.sv``) watches the 16 macro clock pins of bise_long_reach
with scan_en low. A monitor top instantiates the stimulus (the locked bench
top, or the idle stimulus) and reads the pins, the gate enables as each
gate's latch holds them at the rising edge of its clock, and the port
enables (ce_in, wen_in, ren_in) at the ungated clock's edge. On a netlist each
pin is traced back through buffers to the clock gate that drives it, and a
pin without one counts as not found. A cycle runs from one falling edge of
clk_core to the next. It counts three kinds of violation:

- edge: the pin has no edge in a cycle whose gate enable is high, or has one
  in a cycle whose gate enable is low;
- enable: the port's enable is high in a cycle whose gate enable is low;
- idle: the pin has an edge in the idle stimulus's window.

An unknown enable or scan_en, a gate clock without exactly one edge in the
cycle, zero cycles, a pin not found, a simulator error, the simulated-time
or wall limit, a missing pass line of the stimulus and any unparsed log line
fail the check. The stimuli are the bench's test=workload and test=release
(which reaches the hold queue's upper bank, idle in the workload) and the
idle stimulus of idle_01.

Results on the final layout
---------------------------

Commit 0dabdf4, layout of power_01 (hold-queue list gate in). The RTL runs
at 800 MHz in 2 s; the final netlist ``bise_eco.v`` runs at both grades in
25 s. Every run passes with no violation of any kind.

.. code-block:: text

   pin                                            cycles enabled   edges    port   result    (workload, 1 GHz netlist)
   u_log.g_data_bank[0].u_ram.u_macro/clk           3311    2490    2490    2490   pass      (the same for banks 1 to 3, check, metadata)
   u_bi.u_hold_queue.u_address.u_macro/wclk         3311      71      71      71   pass      (the same for rclk and u_fields)
   u_bi.u_hold_queue.u_address_high.u_macro/wclk    3311       0       0       0   pass      (upper bank: 251 accesses in test=release)
   u_bi.u_tracker.u_address.u_macro/wclk            3311    1039    1039    1039   pass
   u_bi.u_tracker.u_address.u_macro/rclk            3311    2778    2778    2778   pass
   macro clock gating, workload on build/long_reach/pnr/bise_eco.v: PASS, 16 of 16 pins, 0 violations
   macro clock gating, release on build/long_reach/pnr/bise_eco.v: PASS, 16 of 16 pins, 0 violations
   macro clock gating, idle on build/long_reach/pnr/bise_eco.v: PASS, 16 of 16 pins, 0 violations

The workload gives the same counts on the RTL and on the netlist at both
periods. In the idle stimulus every pin has 2,331 cycles, 2,000 of them in
the window, with no enabled cycle and no edge.

Bad inputs
----------

Each bad input is a scratch copy of the patched RTL, never committed, run
through ``gating-rtl`` with its own RTL list:

.. list-table::
   :header-rows: 1

   * - input
     - change
     - result
   * - gate forced open
     - u_check_bank clock_enable tied high
     - workload passes (a pin may edge with its gate enable high and the
       port idle, as a coarse gate does); idle FAIL, 2,000 idle violations on
       u_check_bank/clk
   * - gate forced closed
     - hold queue u_fields write_clock_enable tied low
     - workload FAIL, 13 enable violations on u_fields/wclk (13 port cycles,
       0 enabled); the bench fails too
   * - coarse enable that misses an access
     - tracker read_clock_enable from read_valid
     - workload FAIL, 1 enable violation on u_tracker/rclk (817 port cycles,
       816 enabled); the bench fails too
   * - gate bypassed
     - a fakeram_256x64 clocked by clk and clock_enable through an AND
     - workload FAIL, 115 edge violations on each of u_check_bank and
       u_metadata_bank
   * - the forced-open and coarse copies, synthesized, at 1 GHz
     - as above, on their netlists
     - the same failures (2,000 idle violations; 1 enable violation)
   * - release 3.0's final netlist, which has no macro gate
     - NETLIST= that netlist
     - FAIL, 16 pins not found, each driven by the clock root
   * - broken runs
     - a renamed gate, a simulated-time limit of 1,000 ns, a wall limit of
       0.2 s, a stray log line, a missing log or netlist
     - each fails with its own reason

Two controls pass as they should: the tracker's write gate on
``alloc_valid | ~idle`` (2,808 enabled cycles against 1,039 port cycles),
and both tracker gates on epoch_open, the coarse enable of the
specification, over all eleven other bench runs and idle.

A gate forced open changes nothing at the ports, so the bench cannot see it.
If sign-off's mutant check reports such a mutant as surviving, this check is
the one that catches it; signoff_13 lists the survivors.

Not covered
-----------

- The runs are zero-delay with specify blocks off, so a glitch of a gate in
  real timing would not show; the gates' clock-gating setup and hold are
  covered by sign-off's timing.
- The RTL runs at the first grade only; the netlist runs at both.
- The check relies on the idle stimulus's instance name ``dut``, its window
  signal and its printed lines, so a change there fails the check rather
  than passing it.
