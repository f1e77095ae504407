signoff_04: whole sign-off from a clean checkout, SIGNOFF PASS
==============================================================

A clean clone of commit 26bf5e3 (layout flow of commit 8d138ca, views of
commit 7f633bb) with an empty build folder, then ``make signoff THREADS=8
SIGNOFF_FLAGS="--record -j 8"`` and ``make handoff THREADS=8``. Synthesis,
the layout to the ECO stage, the GDS, the whole sign-off run, the project's
own checks and the hand-off views took 17.5 minutes in all. The run wrote
runs/signoff.csv. An earlier clone of commit c3f8a72 had failed sign-off's
electrical check on six ports without a buffer, because the scan muxes were
marked dont_touch before the port buffers went in (fixed in commit 8d138ca).

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 22 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  grid         7 of 7 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 60 s
    PASS  crossings    5 of 5 items passed, 65 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  lvs          7 of 7 items passed, 135 s
    PASS  parasitics   3 of 3 items passed, 157 s
    PASS  electrical   13 of 13 items passed, 157 s
    PASS  slack        45 of 45 items passed, 158 s
    PASS  corners      11 of 11 items passed, 158 s
    PASS  bench        16 of 16 items passed, 320 s
    PASS  coverage     3 of 3 items passed, 344 s
    PASS  macros       19 of 19 items passed, 353 s
    PASS  power        4 of 4 items passed, 507 s
    PASS  routing      5 of 5 items passed, 510 s
    PASS  gatesim      24 of 24 items passed, 553 s
    PASS  ir           2 of 2 items passed, 583 s
    PASS  rtl          7 of 7 items passed, 593 s
    PASS  drc          3 of 3 items passed, 642 s
    PASS  mutants      2 of 2 items passed, 695 s
    PASS  clocks       16 of 16 items passed, 837 s
    PASS  exceptions   3 of 3 items passed, 837 s
    PASS  constrained  19 of 19 items passed, 838 s
    PASS  sdc          21 of 21 items passed, 839 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bise: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` is not applicable in a run that writes the figures. The project's
own checks in the same ``make signoff``::

    CLOCK REPORT PASS (SS and FF)
    # 0 inputs miss hold (shift-mode report, SS and FF)
    ok   outline_size  190.350 x 173.340 um (stated 190.350 x 173.340 um)
    ok   pin_table     2418 ports against flow/pins.csv
    router markers: PASS, none but those at the notch edges
    scan shift: PASS, 16 chains, 0 failing, 9 flops unscanned
    four-state reset check: PASS, checked 38 outputs in 446 samples, 0 failures
    cell mix: PASS, SLVT 0.01 % of 67708 cells (limit 28 %), utilization 89.7 %
    CHECK VIEWS PASS

Clock report
------------

::

    corner slow, parasitics extract, arrivals in ps from the clk_core port
    clock        sinks  earliest    latest insertion   limit      skew   limit
    clk_core     10772     292.5     324.6     324.6     350      32.1      80
    clk_mem       2386     296.4     327.5     327.5     420      31.0      80
    clk_reg        179     295.4     307.7     307.7     420      12.3      80
    crossing pairs: 1343, worst 20.9 ps (bank 0 clock pin to u_drain.read_line[120])

    corner fast
    clk_core     10772     176.6     203.2     203.2     350      26.6      80
    clk_mem       2386     176.3     204.6     204.6     420      28.2      80
    clk_reg        179     176.3     184.2     184.2     420       7.8      80
    crossing pairs: 1343, worst 19.9 ps (bank 2 clock pin to u_drain.read_line[297])

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_03
     - signoff_04
   * - setup slack func SS / TT / FF
     - +72.8 / +278.0 / +374.5 ps
     - +66.2 / +302.3 / +390.3 ps
   * - hold slack func SS / TT / FF
     - +21.6 / +12.9 / +5.4 ps
     - +29.6 / +18.1 / +9.0 ps
   * - setup / hold slack shift SS, hold shift FF
     - +577.1 / +21.6 ps, +5.4 ps
     - +568.7 / +29.6 ps, +9.0 ps
   * - clk_core insertion at SS, clock report (limit 350)
     - 353.0 ps
     - 324.6 ps
   * - sign-off clock latency / skew / port skew
     - 319.5 / 41.2 / 26.6 ps
     - 311.6 / 35.7 / 21.6 ps
   * - clock pin slew at TT (limit 60)
     - 52.5 ps
     - 42.3 ps
   * - static IR drop VDD / VSS (limit 2 %)
     - 1.54 / 0.88 %
     - 1.16 % (8.1 mV) / 0.91 % (6.4 mV)
   * - power on the workload, TT
     - 68.8 mW
     - 68.6 mW, 53.3 mW of it in the macros
   * - synthesized / placed cells
     - 50,349 / 73,798
     - 44,139 / 67,708
   * - die area (goal at most 35,000 um2)
     - 35,000 um2 (bounding box)
     - 32,995 um2
   * - mutants all / control
     - 26 of 30 / 19 of 20
     - 29 of 30 / 20 of 20
   * - router markers
     - 1,734 (notch pins)
     - 1,734 (notch pins), no others

Worst paths
-----------

Setup, func at SS, +66.2 ps: ``u_bi.u_tracker.issue_head[0]`` to
``u_bi.u_tracker.issue_count[0]``, 20 cells. The issue-queue head selects
the entry whose remaining host vector decides whether the head advances, and
the count's next value waits for that decision (OR2 with a fanout of 21, then
a chain of AND3 and OR3 and an OR2x4 with a fanout of 33). The tracker's
issue logic is the block's longest loop, as in every run since place_02.

Hold, func at FF, +9.0 ps: ``u_drain.g_hold[0].line[502]`` QN to the SI pin
of ``u_drain.out_line[379]``, a scan connection between neighbours on
clk_mem, launched through the hold stage's clock gate and captured through
the output stage's. The next paths are scan connections of the same kind in
the drain.

Hold, shift at FF: the same drain path at +9.0 ps, then the forwarded clock
port reg_clk at +9.5 ps, whose output hold counts against the clk_scan
register nearest the mean arrival.

Both hold figures sit just under the flow's 10 ps hold margin, which the ECO
stage repairs to on its own extraction, so the margin is what keeps them.
The clock pin slew (42.3 ps at TT) is kept by the tree's large buffers alone
(BUFx12f to BUFx24) and the leaf fanout of the tree builder, with 17.7 ps
left.

Flow against sign-off
---------------------

The ECO stage's summary, one mode and corner a session, against sign-off's
worst slack, in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, flow / sign-off
     - hold, flow / sign-off
   * - func, SS
     - +53.5 / +66.2
     - +30.2 / +29.6
   * - func, FF
     - +384.7 / +390.3
     - +10.3 / +9.0
   * - shift, SS
     - +530.2 at the outputs, +5125.8 at registers / +568.7
     - +30.2 / +29.6
   * - shift, FF
     - +601.1 at the outputs, +5380.3 at registers / +621.3
     - +10.3 / +9.0

Hold agrees within 1.3 ps. Setup at SS does not agree within a few ps on this
layout: on the same worst path the flow reads 12.7 ps less. The required
times agree within 1 ps, and the difference is in the data arrival. The
router's extraction gives the path's nets 3 to 5 % more capacitance than
sign-off's extraction with the same rules (5.35 against 5.21 fF at the
head register, 13.93 against 13.28 fF after the OR2), so the flow is
pessimistic. In eco_01, on the previous layout, the two agreed within 1.1 ps.
Shift-mode setup at sign-off is set by output ports, where the two timers
take a budget's reference register differently (eco_01).

DRC deck output
---------------

Sign-off's DRC passes. The deck's output holds 59,669 markers in 16 rules
that sign-off does not judge, in the 72 of 360 windows that it ran. 16,851
of them are V7.M8.AUX.2 on the grid's M7 to M8 via arrays, which route_11
traces to the deck's coding of that rule. We did not trace the other 15
rules (V2 to V6 AUX.2, M1.S.2, LIG, V0 and V1 spacing among them).

Not checked
-----------

- The typical corner in the flow, which sign-off alone times.
- Abutment with the link layer at the notch.
- Capture cycles of scan.
