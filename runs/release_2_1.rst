release_2_1: release run of both speed grades from a clean checkout
===================================================================

A clean clone of commit 98a057f with an empty build folder and an empty
HOME, then ``make signoff THREADS=8 SIGNOFF_FLAGS="--release -j 8"`` and
``make handoff THREADS=8``, 45 minutes in all (a CI trial ran beside it for
its first seven minutes). ``make signoff`` built the layout from synthesis
to GDS and the hand-off views, ran the sign-off command with its release bars
for ``signoff/bise.toml`` (800 MHz) and then for ``signoff/bise_1ghz.toml``
(1 GHz), and then the project's own checks. The record check of each run
compared its main figures with the rows of its configuration in
runs/signoff.csv from signoff_07, 21 of 21 each. The layout came out equal to
signoff_07's (the routed DEF has the same SHA-256, 789b17c6...), and the
router ended its detailed route with the same 1,734 markers at the notch
pins.

Figures (equal to signoff_07's): setup at SS +164.2 ps (800 MHz) and +34.2 ps
(1 GHz), hold +7.9 ps at FF in both modes, power on the workload 68.70 and
85.57 mW, 57,428 placed cells of 9,274.3 um2, 2,495 of them added for hold,
static IR drop 1.16 and 1.44 % on VDD.

Sign-off, 800 MHz
-----------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      3 of 3 items passed, 6 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 27 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  grid         7 of 7 items passed, 40 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  crossings    5 of 5 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  parasitics   3 of 3 items passed, 165 s
    PASS  electrical   13 of 13 items passed, 165 s
    PASS  slack        45 of 45 items passed, 166 s
    PASS  corners      11 of 11 items passed, 166 s
    PASS  lvs          7 of 7 items passed, 168 s
    PASS  power        4 of 4 items passed, 434 s
    PASS  routing      5 of 5 items passed, 444 s
    PASS  macros       19 of 19 items passed, 493 s
    PASS  coverage     3 of 3 items passed, 527 s
    PASS  bench        16 of 16 items passed, 528 s
    PASS  gatesim      24 of 24 items passed, 559 s
    PASS  ir           2 of 2 items passed, 578 s
    PASS  rtl          7 of 7 items passed, 666 s
    PASS  drc          3 of 3 items passed, 706 s
    PASS  mutants      2 of 2 items passed, 721 s
    PASS  clocks       16 of 16 items passed, 1075 s
    PASS  constrained  19 of 19 items passed, 1075 s
    PASS  exceptions   3 of 3 items passed, 1075 s
    PASS  sdc          21 of 21 items passed, 1076 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bise: 30 passed; not applicable: frozen, antenna, levels, faults

Sign-off, 1 GHz
---------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      3 of 3 items passed, 5 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 24 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  grid         7 of 7 items passed, 35 s
    PASS  crossings    5 of 5 items passed, 69 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  lvs          7 of 7 items passed, 138 s
    PASS  equiv        6 of 6 items passed, 147 s
    PASS  bench        16 of 16 items passed, 281 s
    PASS  routing      5 of 5 items passed, 363 s
    PASS  coverage     3 of 3 items passed, 396 s
    PASS  macros       19 of 19 items passed, 400 s
    PASS  parasitics   3 of 3 items passed, 406 s
    PASS  electrical   13 of 13 items passed, 406 s
    PASS  slack        45 of 45 items passed, 407 s
    PASS  corners      11 of 11 items passed, 407 s
    PASS  power        4 of 4 items passed, 445 s
    PASS  gatesim      24 of 24 items passed, 511 s
    PASS  ir           2 of 2 items passed, 527 s
    PASS  rtl          7 of 7 items passed, 535 s
    PASS  drc          3 of 3 items passed, 592 s
    PASS  mutants      2 of 2 items passed, 602 s
    PASS  exceptions   3 of 3 items passed, 1312 s
    PASS  constrained  19 of 19 items passed, 1313 s
    PASS  clocks       16 of 16 items passed, 1313 s
    PASS  sdc          21 of 21 items passed, 1316 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bise_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks in the same ``make signoff``, and the hand-off
check of ``make handoff``::

    CLOCK REPORT PASS (SS and FF, under the constraints of each grade)
    # 0 inputs miss hold (shift-mode report, SS and FF)
    ok   outline_size  190.350 x 173.340 um (stated 190.350 x 173.340 um)
    router markers: PASS, none but those at the notch edges
    scan shift: PASS, 16 chains, 0 failing, 9 flops unscanned
    four-state reset check: PASS, checked 38 outputs in 446 samples, 0 failures
    cell mix: PASS, SLVT 0.05 % of 57428 cells (limit 28 %), utilization 89.7 %
    four-state bench on the RTL at clk_core 1.25 ns: PASS, 12 of 12 runs passed
    four-state bench on the RTL at clk_core 1.0 ns: PASS, 12 of 12 runs passed
    CHECK VIEWS PASS
