listgate_01: the hold queue's list-register gate on revision 3, measured and left out
========================================================================================

Revision 3 gates a register group after the macros only where the RTL holds
it by an enable and its idle saving exceeds 1 mW at 800 MHz, with its hold
cells counted against the budget (*Burgasa-BISE specification*, "Revision 3
of bise", "Register gating"). The hold queue's 550 list registers (valid bits,
next links, list heads and tails, the count and the non-empty bits) change
only with an append or a release, so they were measured first.

We laid out revision 3 twice from one commit (cc7a507 with the scripts of
24bac06), once as it stands and once with ``runs/listgate_01.patch`` applied
after its patches, which clocks the list-state block through one
``bise_clock_gate`` on ``write_valid | select_valid``, as the derivative
does. Both went through the whole flow to the ECO stage, then the idle
script, the hold report and the clock report::

   make rev3-eco rev3-idle-power rev3-hold-report rev3-clock-report \
       R3_DIR=build/rev3_list R3_PATCHES="parts/rev3/rtl.patch parts/rev3/tb.patch runs/listgate_01.patch"

.. list-table::
   :header-rows: 1

   * - figure
     - without the list gate
     - with the list gate
     - change
   * - idle total, 800 MHz / 1 GHz (mW)
     - 8.102 / 9.826
     - 7.436 / 8.994
     - -0.666 / -0.833
   * - idle registers, 800 MHz (mW)
     - 4.349
     - 3.783
     - -0.566
   * - idle clock network, 800 MHz (mW)
     - 2.444
     - 2.344
     - -0.100
   * - hold cells, all
     - 2,290
     - 2,520
     - +230
   * - hold cells behind input ports
     - 839
     - 1,159
     - +320
   * - clk_core insertion / skew at SS, routed (ps)
     - 327.5 / 40.5
     - 342.9 / 50.1
     - +15.4 / +9.6
   * - setup at SS, 800 MHz (ps, flow)
     - +184.6
     - +192.7
     -
   * - hold at FF (ps, flow)
     - +9.6
     - +10.2
     -

The saving is 0.67 mW at 800 MHz, under the 1 mW bar, as the estimate from
the derivative's 1,073 list flops foretold for the base's 32 entries (about
0.77 mW). The gated branch moved the tree: clk_core insertion rose by
15 ps, and the hold cells rose by 230, most behind input ports, where the
ungated tree's later leaves hold the port registers. The gate is left out
of revision 3. The patch stays in runs/ with this record, so the measurement
can be repeated; it is applied by no make target of the project.

Not covered
-----------

- The two figures come from two placements, so about 0.1 mW of the change
  may be placement noise rather than the gate (the clock-network group moved
  by 0.10 mW with one gate on the 550 list flops).
- The walker's and output queues' registers were not measured on revision 3;
  on the derivative each was under 1 mW (power_01).
