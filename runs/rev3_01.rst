rev3_01: revision 3's layouts, the tree stage and the hold cells by class
===========================================================================

Revision 3 was synthesized from the released sources with revision 2's
patches and its own (commit 290194e): 44,288 cells, 13,328 registers, nine
macros, met at 1 ns with 4 ps to spare by synthesis's estimate. It was laid
out twice on the base's flow, settings, outline and pins. Each layout took
2.5 minutes from the floorplan to the ECO stage at four threads.

- Layout 1 (scripts of commit 24bac06, routed DEF sha256 de90c9ee...).
  Every target met in sign-off (runs bise_rev3 and bise_rev3_1ghz of this
  commit, without --record) except two of our own: hold at FF read
  +6.6 ps at reg_clk in the shift mode, under the +7.2 ps the part keeps,
  and the spare groups had no clk_reg group (69 groups, 57 clk_core and 12
  clk_mem), since no lattice point had a quarter of its registers on
  clk_reg.
- Layout 2 (commit 5f6c212, routed DEF sha256 175cce47...). The spare step
  now gives a divided clock that no group qualifies for the group with the
  most of its registers within reach (commit 63e1711; the base's and the
  derivative's routed DEFs rebuilt equal to release_2_3's and
  release_3_1's), and revision 3 puts a second delay buffer ahead of the
  reg_clk port buffer (``flow/rev3.tcl``). This is the layout of the record
  runs (signoff_14).

Tree stage
----------

At the tree stage (5_cts, placement parasitics, 1 GHz constraints, by
``scripts/clock_report.tcl``), against the base's tree-stage database of
release 2.3:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - limit
     - base, release 2.3
     - layout 1
     - layout 2
   * - clk_core insertion, SS / FF
     - 350
     - 338.3 / 213.3
     - 332.7 / 204.0
     - 337.9 / 213.5
   * - clk_mem / clk_reg insertion, SS
     - 420
     - 336.4 / 313.3
     - 325.3 / 309.1
     - 337.2 / 315.2
   * - skew clk_core / clk_mem / clk_reg, SS, macro pins counted
     - 80
     - 35.4 / 31.4 / 9.3
     - 41.1 / 26.1 / 10.7
     - 41.0 / 37.7 / 13.3
   * - worst of 1,342 crossing pairs, SS / FF
     - 80
     - 28.4 / 22.4
     - 30.3 / 24.8
     - 40.4 / 33.2
   * - macro clock pins, SS
     -
     - 306.0 to 320.8 (routed)
     - 291.6 to 303.0
     - 296.8 to 315.8
   * - macro clock pins, FF
     -
     - 186.7 to 196.4 (routed)
     - 176.3 to 185.4
     - 181.2 to 198.0

The gates stand where the buffers stood, and the macro pins come 10 to
25 ps ahead of the latest registers, as in the derivative, so the skew
with the macro pins counted rises from 35 to 41 ps within clk_core and the
worst crossing pair from 28 to 40 ps, all within the 80 ps limits. Layout 2's
per-pin arrivals at the tree stage:

.. code-block:: text

   pin                                            SS       FF
   u_bi.u_hold_queue.u_address.u_macro/wclk     307.6    190.6
   u_bi.u_hold_queue.u_address.u_macro/rclk     307.8    190.7
   u_bi.u_hold_queue.u_fields.u_macro/wclk      312.1    195.0
   u_bi.u_hold_queue.u_fields.u_macro/rclk      312.3    195.1
   u_bi.u_tracker.u_address.u_macro/wclk        315.2    198.0
   u_bi.u_tracker.u_address.u_macro/rclk        315.3    198.0
   u_log.g_data_bank[0].u_ram.u_macro/clk       297.5    187.4
   u_log.g_data_bank[1].u_ram.u_macro/clk       296.8    186.8
   u_log.g_data_bank[2].u_ram.u_macro/clk       299.0    181.3
   u_log.g_data_bank[3].u_ram.u_macro/clk       298.6    181.2
   u_log.u_check_bank.u_macro/clk               315.8    193.1
   u_log.u_metadata_bank.u_macro/clk            312.8    190.1

The routed arrivals are in the clock reports of signoff_14.

Hold cells by class
-------------------

``make rev3-hold-report`` on the routed layouts, against the budget of the
specification ("Hold-cell budget"); the columns by stage show what the tree
stage added before routing:

.. list-table::
   :header-rows: 1

   * - class
     - budget
     - base, release 2.3
     - layout 1 (tree stage / all)
     - layout 2 (tree stage / all)
   * - SRAM data and address inputs
     - 950
     - 929
     - 653 / 698
     - 653 / 695
   * - scan hops
     - 475
     - 471
     - 356 / 386
     - 410 / 438
   * - input ports
     - 880
     - 862
     - 654 / 839
     - 697 / 917
   * - register to register
     - 430
     - 419
     - 259 / 343
     - 225 / 235
   * - other (outputs, scan enables, mixed)
     - 15
     - 15
     - 24 / 24
     - 14 / 15
   * - all
     - 2,750
     - 2,696
     - 1,946 / 2,290
     - 1,999 / 2,300

Both layouts need about 400 cells fewer than the base, about 230 of them at
the SRAM inputs: the gated pins come earlier than the base's buffered ones
(layout 1 routed at FF: 173.2 to 181.8 ps against the base's 186.7 to
196.4 ps), and an earlier capture clock at the SRAM eases its input hold.
Layout 2 passes its budget
in every class but the input ports, 917 against 880. The total stays 450
cells under the bar, so the input ports' lever (one delay cell per port
ahead of its port buffer) was not pulled, and the input-port cells are
reported, not failed, by class; ``make rev3-checks`` fails only on the total.

Enables at the gates' clocks
----------------------------

``scripts/gate_enables.tcl`` times each gate's enable on the routed layout
with extracted wires under the 1 GHz constraints. Layout 2 at SS:

.. code-block:: text

   gate                                                   setup      hold
   u_bi.u_tracker.u_address.u_read_gate.u_cell            297.4     389.5
   u_bi.u_tracker.u_address.u_write_gate.u_cell           305.4     379.9
   u_log.u_check_bank.u_gate.u_cell                       376.6     410.0
   u_log.u_metadata_bank.u_gate.u_cell                    382.4     406.0
   u_bi.u_hold_queue.u_fields.u_read_gate.u_cell          480.9     338.7
   (seven more, 477.3 ps and over)

The tracker's read gate has the least setup slack, as on the derivative
(212 ps there), with 297 ps here.

Not covered
-----------

- The budget by class was set before layout from the base's split; the
  classes come from ``scripts/hold_report.tcl``, which names a cell's class
  by every endpoint behind it, so a cell that serves an input port and a
  register counts as mixed.
- The tree-stage figures rest on placement parasitics, and the routed ones
  on extracted wires; only the routed ones are judged in sign-off.
