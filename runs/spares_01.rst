spares_01: spare groups, metal revision ties and the clock of the macros
========================================================================

Release 2.2 puts spare groups and the metal revision's tie pairs into the
layout of both grades (specification, "Spare cells and metal revision"). The
groups are placed by flow/spares.tcl right after the first global placement,
before the chains are stitched, so that their flops join the chains. Each
step was judged at placement, and the runs that reached the router were
judged at global route and after the ECO, with the flow's timer; the chosen
layout then went to sign-off (signoff_08). All runs use PNR_THREADS=4 and
the netlist of commit a5ed48c (44,172 cells), which already carries the
metal revision field.

Groups at placement
-------------------

The lattice and the fill of its gaps were settled in placement-only runs
(a few seconds each), on the count, the area share and the farthest row
point from a group's middle:

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - lattice and legalization
     - groups
     - share of cell area
     - finding
   * - 15 um checkerboard from half a step inside the core, 10 um in the
       dense regions, gaps filled at the first uncovered row point, all
       cells legalized together
     - 96
     - 2.5 %
     - legalization moved spare cells up to 16.3 um, since the placer's
       own overlaps pushed them; groups are now packed on sites by the
       script and locked before the other cells are legalized
   * - 17 um and 12 um, own legalization (at most 1.9 um)
     - 98
     - 2.6 %
     - 36 gap groups, most on the core's edges: a lattice that starts half a
       step in leaves the edge midpoints 25 um from a point
   * - lattice from the core's corner, gap groups placed where they cover
       the most open points
     - 91 to 94
     - 2.4 %
     - still 31 to 34 gap groups: the gap fill took 17 um, equal to the
       lattice step, so every point the snapping moved opened a gap
   * - gap fill at 18.5 um (reach less 1.5 um), the reach judged again on
       every row every 0.5 um after legalization
     - 63
     - 1.7 %
     - 5 gap groups; the finer lattice added only 7 groups
   * - finer lattice at 10 um steps where no group is within 10 um
     - 71
     - 1.9 % (1.7 % of the routed cells)
     - taken: 51 base, 11 at the macro pin edges, 5 in the register logic,
       3 in the drain, 1 gap; farthest row point 18.8 um

Clock of the macros
-------------------

With the groups in place, the first run to the ECO (commit 8caf89d) had
2,760 cells added for hold, over the 2,750 bar, and clk_core's insertion at
SS was 346.2 ps against the 350 ps limit, with a skew of 48.1 ps. The latest
sink was the metadata bank's clock pin: the tree stage hangs each macro on a
branch buffer below the feed net of its nearest leaf, and that leaf's feed
came from deep in the tree (186 ps at FF where the other macros' feeds came at
151 to 163 ps), so the macro was late and its inputs each needed two delay
cells. The trials below looked for the cause; all ran from the same placed
and repaired database to the ECO.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 12 10 22

   * - trial
     - hold cells
     - clk_core insertion SS (skew)
     - setup at 1 GHz, flow
     - hold FF, flow
     - finding
   * - nearest leaf's feed (commit 8caf89d)
     - 2,760
     - 346.2 (48.1)
     - +64.8
     - +10.2
     - the metadata bank on a late feed
   * - the same flow without spares
     - 3,087
     - not measured
     - +55.1
     - +9.3
     - the new netlist alone needs more hold cells; the spares are not their cause
   * - tree with -useful_skew 0
     - 2,760
     - same tree
     - +64.8
     - +10.2
     - the tree builder spent no useful skew; its "skew on purpose" is not that
   * - repair_clock_tree -no_timing after the tree
     - 2,761
     - 340.3 (49.1)
     - +47.0
     - +10.1
     - evens the tree by skew alone; no gain
   * - tree with -max_skew 30
     - 2,682
     - 346.7 (32.5)
     - +40.9
     - +10.1
     - fewer cells, but 3.3 ps of insertion margin left
   * - tree with -no_timing
     - 2,734
     - 362.9 at the tree stage
     - +25.6
     - +10.1
     - over the insertion limit at the tree stage
   * - macros skip feeds later than the tree's median by over 5 ps
     - 2,741
     - 331.8 (34.1)
     - +51.3
     - +10.0
     - the insertion is back; the bank pair in the east still late
   * - macros skip feeds later than the median
     - 2,990
     - 338.6 (41.4)
     - +40.0
     - +10.1
     - half the leaves barred, so all nine macros hung on one far branch
   * - of the leaves within 20 um of the nearest one, the earliest feed
       (commit 8095e0f)
     - 2,696
     - 331.1 (33.4)
     - +66.4
     - +10.1
     - taken
   * - the taken rule without spares
     - 3,017
     - 334.2 (36.7)
     - +69.5
     - +10.2
     - the same netlist and flow without spares

The taken rule is flow/cts.tcl's macro_leaf with macro_feed_reach 20 um in
flow/settings.tcl. No offset is scheduled: each macro still hangs two
buffers below a leaf feed of the register tree, only the choice among the
nearby feeds changed. The worst crossing pair rose from 21.0 to 29.2 ps at
SS (data bank 0 to a drain register), well inside 80 ps.

The netlist with the metal revision field was mapped differently by
synthesis (its estimate's latest path now in the tracker's issue loop,
1,665 SLVT cells against 744), and its layout needs more hold cells than
release 2.1's at every tree tried: without spares 3,017 with the taken rule,
of which 785 between registers (292 in release 2.1), almost all from
``u_log.g_input[0].entry`` to ``u_log.stage_entry`` on two gated branches of
the tree. With the spares 419 remain there.

Reach and spare map
-------------------

``make spare-reach`` on the routed DEF measures 18.6 um at most from a cell's
middle to a group's middle (``u_bi.u_tracker.issue_count[0]``'s scan mux,
group spare_32); 8,146 cells lie within 5 um of a group and 5,391 between
15 and 20 um. With the two groups spare_32 and spare_33 deleted from a copy
of the DEF it fails: 917 cells beyond the reach, the farthest 34.2 um away.
The hand-off's spare map refused a database in which one spare flop's
clock pin was moved behind a functional clock gate (``u_log.u_skid_gate``).

Placed cells by kind
--------------------

From the routed DEF of each layout (cells without taps, fillers, decaps and
macros; area in um2):

.. list-table::
   :header-rows: 1

   * - kind
     - release 2.1 (signoff_07)
     - this netlist without spares (trial)
     - release 2.2 (signoff_08)
   * - spare cells
     - 0
     - 0
     - 1,207 (156.3)
   * - cells added for hold
     - 2,495 (193.3)
     - 3,017 (225.6)
     - 2,696 (205.9)
   * - clock tree buffers
     - 605
     - 547
     - 596
   * - repair buffers
     - 4,765
     - 4,385
     - 4,637
   * - port buffers
     - 2,401
     - 2,404
     - 2,404
   * - flops and clock gates
     - 13,415
     - 13,415
     - 13,415 (and 142 spare flops)
   * - other logic
     - 33,747
     - 34,053
     - 33,979
   * - all
     - 57,428 (9,274.3)
     - 57,821 (9,315.8)
     - 58,934 (9,471.5)

Against release 2.1 the layout places 1,506 more cells and 197.2 um2 more:
the spares' 1,207 cells (156.3 um2), 201 more hold cells (12.6 um2, within
their own bar of 2,750) and 98 other cells (28.4 um2). The last two follow
the resynthesized netlist, not the spares: the same flow without spares
places 393 more cells than release 2.1.

Metal revision ties
-------------------

The eight tie cells keep their names from synthesis
(``u_regs.u_metal_rev.g_bit[N].u_high`` and ``u_low``), dont_touch from
synthesis on. spares.tcl places each pair side by side at the placed spot of
the cell in use, locks both and sets their nets dont_touch, and stops if a
pair does not abut. The layout tool's repair reports the used ties among its
constant outputs that it leaves alone (RSZ-9918, 73 such outputs: the 71
spare groups' low ties and two metal revision bits).

View check
----------

``make handoff`` failed its view check once on this layout: the SS model's
minimum period read 945.80 ps against the block's 941.61 ps. The worst
register path, ``u_bi.u_tracker.issue_head[0]`` to ``issue_count[2]``,
starts and ends on one leaf (clkbuf_leaf_41), and the timer removes 47.3 ps
of common clock pessimism on it, about 4.2 ps more than the model. On the
layout without spares and on release 2.1's, the worst path spans two leaves
and the two figures agree to 0.01 ps; removing every spare cell from this
database before writing the model left it at 945.80 ps, so the spares are
not the cause. The check now lets the minimum period read up to 1 % of the
period over the block's and never under it, and fails at -1.1 ps and at
+15.8 ps (both seen).
