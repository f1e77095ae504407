eco_01: an ECO stage on the routed database
============================================

RTL, floorplan and flow of commit 26e1891, with the ECO stage added as in
the commit that brings this record. Synthesis and the whole
layout flow were run afresh in our own folder, with four threads for the
layout. Sign-off ran as ``--only slack,clocks,electrical`` on the DEF after
the ECO.

Cause
-----

The route stage repaired timing on the routed wires and then wrote its
summary after an extraction without the timing option. The timer therefore
kept the repair's own working parasitics. The constraints had also been read
before any wire was extracted, so every port budget counted from a mean clock
arrival taken on the unwired tree.

The repair itself did extract and did act. On the same global route it
added 1,334 hold buffers and took hold at SS from 19.2 to 24.6 ps. Only the
summary was off, by about 10 ps of setup:

.. list-table::
   :header-rows: 1

   * - flow constraints, same layout
     - route summary
     - extracted wires, one corner a session
   * - setup, SS
     - 137.0
     - 126.1
   * - hold, SS
     - 24.6
     - 24.6
   * - setup, FF
     - 352.3
     - 342.4
   * - hold, FF
     - 6.8
     - 6.8

The budgets account for the gap. With the constraints read on extracted
wires, the repair's own working parasitics give 126.7 ps of setup at SS,
within 0.6 ps of the full extraction.

Fix
---

The route stage now ends with the filled route (``7_route``) and reports
only the design area. A new stage, ``make eco``, reads that database at both
corners, extracts the wires for timing and reads the constraints again on
them, takes the fillers out, and repairs slew, load, setup and hold on
extracted wires with the changed nets routed again. It then fills again and
writes ``8_eco.odb``, ``8_eco.def`` and ``bise_eco.v``.

Timing after the ECO is reported from one session a mode and corner, with the
wires extracted before and after the constraints, as sign-off times it.
Output ports are listed apart from the other ends. The GDS, the route
picture, the clock and shift reports, the scan checks and sign-off now read
the ECO database.

The repair found 14 pins at or over their slew or load limit, which 3 resized
cells and 2 buffers mended, and it added 1,338 hold buffers for 0.6 % more
area. The router left the same 1,734 notch markers before and after the ECO.

Results
-------

``reports/eco_summary.txt``::

    # ps after the ECO on extracted wires: mode corner setup hold output_setup output_hold setup_tns hold_tns
    func  slow   130.430    24.588   162.980    61.674      0.000      0.000
    func  fast   389.633     6.757   412.530    17.773      0.000      0.000
    shift slow  5203.160    24.588   547.903    -4.785      0.000     -4.785
    shift fast  5422.662     6.757   601.805    -8.900      0.000     -8.900

Sign-off on the same DEF::

    PASS  electrical   13 of 13 items passed, 281 s
    PASS  slack        45 of 45 items passed, 281 s
    PASS  clocks       16 of 16 items passed, 1020 s
    figures: period_ns=1.25 setup_slack_ns=0.13154 hold_slack_ns=0.00635

At the registers, clock gates and reset pins the flow agrees with sign-off
within 1.1 ps in the functional mode and within 4.2 ps in the shift mode,
where the worst setup end is a clock gate enable fed from an input.

.. list-table::
   :header-rows: 1

   * - worst slack in ps, flow / sign-off
     - setup
     - hold
   * - func, SS
     - 130.4 / 131.5
     - 24.6 / 24.2
   * - func, FF
     - 389.6 / 390.2
     - 6.8 / 6.4
   * - shift, SS
     - 5203.2 / 5207.3
     - 24.6 / 24.2
   * - shift, FF
     - 5422.7 / 5420.4
     - 6.8 / 6.4

At the output ports they do not agree. For a port budget with a reference
register, sign-off takes that register's late clock arrival in setup and its
early one in hold. The router's timer takes the early one in setup and the
late one in hold, less the part of the tree that the two paths share. For
reg_clk in the shift mode at FF, sign-off's required time counts from the
reference register at 157.6 ps, and the flow's from 183.8 ps less 7.9 ps.
Each timer also picks its own register nearest the mean arrival, and the two
lie within 0.6 ps of it.

.. list-table::
   :header-rows: 1

   * - worst slack at outputs in ps, flow / sign-off
     - setup
     - hold
   * - func, SS
     - 163.0 / 196.8
     - 61.7 / 57.4
   * - func, FF
     - 412.5 / 434.6
     - 17.8 / 14.6
   * - shift, SS
     - 547.9 / 578.4
     - -4.8 / 31.6
   * - shift, FF
     - 601.8 / 621.8
     - -8.9 / 8.9

In the shift mode the worst ends are the forwarded clock ports, so the
flow's whole-mode setup figure there reads 30 ps (SS) and 20 ps (FF) below
sign-off's, and its negative hold at reg_clk is not a miss at sign-off. The
hold at drain_data in the functional mode is the one place where the flow
reads better than sign-off, by 3 to 4 ps.

Before and after the ECO, at the registers:

.. list-table::
   :header-rows: 1

   * - figure in ps
     - route alone
     - after the ECO
   * - hold, func SS
     - 19.2
     - 24.6
   * - hold, func FF
     - 5.7
     - 6.8
   * - setup, func SS
     - 130.4
     - 130.4
   * - setup at the outputs, func FF
     - 386.7
     - 412.5

The previous flow, which repaired inside the route stage, reached the same
figures at the registers within 1 ps on the same global route. Timing both
corners in one session moved the flow's figures by 0.7 ps at most.

The clock report passes at both corners (clk_core insertion 330.8 ps at SS
and 203.7 ps at FF, skew 36.3 and 28.7 ps). The shift report finds no input
under the margin at either corner. The four-state reset check and the cell
mix pass on the ECO netlist.

Open
----

- The scan shift check fails on chain 6, on the ECO database and on the
  routed one alike. Placement repair rebuilt the scan mux of
  ``u_bi.u_hold_queue.list_head[9][0]`` into an AO21 (``remap9535``), so the
  tracer stops there. The cell is present from ``4_repair`` on, so the ECO
  is not its cause. The scan muxes are now kept out of repair (commit
  "Scan swap: keep the asynchronous flops' scan muxes out of timing repair").
- The typical corner is timed only by sign-off, because the flow loads the
  SS and FF libraries alone.
- Routing, DRC, LVS, the equivalence check and the rest of sign-off were not
  run on this layout. The stage's path without the router's repair, which
  only reports that nothing is repaired, was not run.
