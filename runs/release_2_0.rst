release_2_0: release run of both speed grades from a clean checkout
===================================================================

A clean clone of commit c1ae73c with an empty build folder and an empty
HOME, then ``make signoff THREADS=8 SIGNOFF_FLAGS="--release -j 8"`` and
``make handoff THREADS=8``, 52 minutes in all. ``make signoff`` built the
layout from synthesis to GDS and the hand-off views, ran the sign-off command
with its release bars for ``signoff/bise.toml`` (800 MHz) and then for
``signoff/bise_1ghz.toml`` (1 GHz), and then the project's own checks. The
record check of each run compared its main figures with the rows of its
configuration in runs/signoff.csv from signoff_06, 21 of 21 each. The layout
came out equal to signoff_06's (the routed DEF has the same SHA-256), and the
router ended its detailed route with the same 1,734 markers at the notch
pins.

Sign-off, 800 MHz
-----------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      3 of 3 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  grid         7 of 7 items passed, 40 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  equiv        6 of 6 items passed, 75 s
    PASS  crossings    5 of 5 items passed, 77 s
    PASS  lvs          7 of 7 items passed, 176 s
    PASS  parasitics   3 of 3 items passed, 232 s
    PASS  electrical   13 of 13 items passed, 233 s
    PASS  slack        45 of 45 items passed, 235 s
    PASS  corners      11 of 11 items passed, 235 s
    PASS  coverage     3 of 3 items passed, 235 s
    PASS  bench        16 of 16 items passed, 261 s
    PASS  macros       19 of 19 items passed, 524 s
    PASS  routing      5 of 5 items passed, 564 s
    PASS  power        4 of 4 items passed, 613 s
    PASS  rtl          7 of 7 items passed, 678 s
    PASS  gatesim      24 of 24 items passed, 694 s
    PASS  ir           2 of 2 items passed, 702 s
    PASS  drc          3 of 3 items passed, 741 s
    PASS  mutants      2 of 2 items passed, 757 s
    PASS  clocks       16 of 16 items passed, 1292 s
    PASS  exceptions   3 of 3 items passed, 1293 s
    PASS  constrained  19 of 19 items passed, 1293 s
    PASS  sdc          21 of 21 items passed, 1294 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bise: 30 passed; not applicable: frozen, antenna, levels, faults

Sign-off, 1 GHz
---------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      3 of 3 items passed, 6 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  grid         7 of 7 items passed, 45 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  crossings    5 of 5 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 106 s
    PASS  lvs          7 of 7 items passed, 185 s
    PASS  parasitics   3 of 3 items passed, 329 s
    PASS  electrical   13 of 13 items passed, 330 s
    PASS  slack        45 of 45 items passed, 331 s
    PASS  corners      11 of 11 items passed, 331 s
    PASS  coverage     3 of 3 items passed, 404 s
    PASS  bench        16 of 16 items passed, 436 s
    PASS  macros       19 of 19 items passed, 505 s
    PASS  routing      5 of 5 items passed, 532 s
    PASS  gatesim      24 of 24 items passed, 589 s
    PASS  power        4 of 4 items passed, 641 s
    PASS  rtl          7 of 7 items passed, 687 s
    PASS  drc          3 of 3 items passed, 712 s
    PASS  ir           2 of 2 items passed, 739 s
    PASS  mutants      2 of 2 items passed, 743 s
    PASS  exceptions   3 of 3 items passed, 1521 s
    PASS  clocks       16 of 16 items passed, 1521 s
    PASS  constrained  19 of 19 items passed, 1522 s
    PASS  sdc          21 of 21 items passed, 1523 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bise_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

Project checks
--------------

The project's own checks in the same ``make signoff``, and the check of the
views in ``make handoff``::

    CLOCK REPORT PASS (clock_slow, clock_fast, clock_1ghz_slow, clock_1ghz_fast)
    # 0 inputs miss hold (shift-mode report, SS and FF)
    ok   outline_size  190.350 x 173.340 um (stated 190.350 x 173.340 um)
    ok   pin_table     2418 ports against flow/pins.csv
    router markers: PASS, none but those at the notch edges
    scan shift: PASS, 16 chains, 0 failing, 9 flops unscanned
    four-state reset check: PASS, checked 38 outputs in 446 samples, 0 failures
    cell mix: PASS, SLVT 0.04 % of 66616 cells (limit 28 %), utilization 89.5 %
    four-state bench on the RTL at clk_core 1.25 ns: PASS, 12 of 12 runs passed
    four-state bench on the RTL at clk_core 1.0 ns: PASS, 12 of 12 runs passed
    CHECK VIEWS PASS

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - 800 MHz
     - 1 GHz
   * - setup at SS, func
     - +170.5 ps
     - +32.5 ps
   * - hold at FF, func and shift
     - +9.5 ps
     - +9.5 ps
   * - power on the workload, TT
     - 69.47 mW
     - 86.54 mW
   * - static IR drop, VDD
     - 1.16 %
     - 1.44 %
   * - placed cells, die area
     - 66,616, 32,995 um2
     - 66,616, 32,995 um2

Not run here: the clock report's slew section, which needs a clock-path
transition limit in the constraints (sign-off's clocks check measures the
slew, 40.8 ps at TT), and the ECO timing's shift-mode output-hold figure,
which reads -4.9 ps at FF in the flow's own timing on the forwarded clock
ports and +15.6 ps in sign-off, as on every earlier layout.
