gating_02: macro clock gating check of revision 3 and its bad inputs
========================================================================

The derivative's gating check (gating_01) runs on revision 3 with the part's
three register files named (``GATING_REGISTER_FILES``) and its own design
files, so it checks the 12 macro clock pins: the six log banks on
bank_enable, the hold queue's two register files on write_valid and
select_valid, and the tracker's register file on alloc_valid and issue_now.
``make rev3-gating-rtl`` runs it on the patched RTL (in CI), and
``make rev3-gating-netlist`` on both grades' final netlist (in make signoff).

RTL, commit 24bac06, at 800 MHz:

.. code-block:: text

   pin                                       cycles enabled   edges    port   idle   edge enable  idle unknown  result
   u_log.g_data_bank[0].u_ram.u_macro/clk      3311    2488    2488    2488      0      0      0     0       0  pass
   u_log.u_check_bank.u_macro/clk              3311    2488    2488    2488      0      0      0     0       0  pass
   u_bi.u_hold_queue.u_address.u_macro/wclk    3311      61      61      61      0      0      0     0       0  pass
   u_bi.u_hold_queue.u_fields.u_macro/rclk     3311      61      61      61      0      0      0     0       0  pass
   u_bi.u_tracker.u_address.u_macro/wclk       3311    1042    1042    1042      0      0      0     0       0  pass
   u_bi.u_tracker.u_address.u_macro/rclk       3311    2776    2776    2776      0      0      0     0       0  pass
   macro clock gating, workload on rtl: PASS, 12 of 12 pins, 0 violations
   macro clock gating, release on rtl: PASS, 12 of 12 pins, 0 violations
   macro clock gating, idle on rtl: PASS, 12 of 12 pins, 0 violations

Every macro edges exactly in the cycles that its port is enabled. The base
has one hold-queue bank, so each of its hold-queue gates opens in every
append or release, 61 of 3,311 cycles in the workload.

Bad inputs
----------

Each bad input is a scratch copy of revision 3's patched RTL, never
committed, run through ``make gating-run`` with its own RTL list:

.. list-table::
   :header-rows: 1

   * - input
     - change
     - result
   * - gate forced open
     - u_check_bank clock_enable tied high
     - workload passes (an edge with the gate enable high is allowed);
       idle FAIL, 2,000 idle violations on u_check_bank/clk, the first at
       415.001 ns
   * - gate forced closed
     - hold queue u_fields write_clock_enable tied low
     - workload FAIL, 6 enable violations on u_fields/wclk (6 port cycles,
       0 enabled), and the bench fails with 12 mismatches; idle passes,
       since a closed gate is what idle asks
   * - release 2.3's final netlist, which has no macro gate
     - GATING_DESIGN= that netlist
     - FAIL, 12 of 12 macro clock pins not found with their clock gate,
       each driven by the clock root mux (u_clkrst.u_root_mux.u_cell)

The first idle runs of the two scratch copies were given the base's
expected ID by mistake and failed on the ID read-back as well. They were
run again with revision 3's ID (0x0B15_E003), and the table gives those
runs.

Not covered
-----------

- As for the derivative, the runs are zero-delay, so a glitch of a gate in
  real timing is left to sign-off's clock-gating checks.
- The derivative's coarse-enable and bypassed-gate cases were not repeated:
  revision 3 uses only the ports' own enables and the same wrappers.
