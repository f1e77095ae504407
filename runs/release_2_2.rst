release_2_2: release run of both speed grades from a clean checkout
===================================================================

A clean clone of commit 22e1537 with an empty build folder and an empty
HOME, then ``make signoff THREADS=8 SIGNOFF_FLAGS="--release -j 8"`` and
``make handoff THREADS=8``, 52 minutes in all (a CI trial ran beside it for
seven minutes during its layout stages). ``make signoff`` built the layout
from synthesis to GDS and the hand-off views, ran the sign-off command with
its release bars for ``signoff/bise.toml`` (800 MHz) and then for
``signoff/bise_1ghz.toml`` (1 GHz), and then the project's own checks. The
record check of each run compared its main figures with the rows of its
configuration in runs/signoff.csv from signoff_08, 27 of 27 each. The layout
came out equal to signoff_08's (the routed DEF has the same SHA-256,
d0dc8e2abc7f88fd...), and the router ended its detailed route with the same
1,734 markers at the notch pins. ``make handoff`` rebuilt every view and
passed its check (CHECK VIEWS PASS), and sign-off's rebuilt check found the
committed LEF, timing models and spare map equal to the rebuilt ones.

Figures (equal to signoff_08's): setup at SS +202.2 ps (800 MHz) and
+72.2 ps (1 GHz), hold +7.2 ps at FF, power on the workload 68.96 and
85.90 mW, 58,934 placed cells of 9,471.5 um2, 2,696 of them added for hold
and 1,207 spare cells in 71 groups, every cell within 18.6 um of a group,
static IR drop 1.16 and 1.44 % on VDD.

The project's own checks (the clock reports at SS and FF of both grades, the
shift-mode reports and the floorplan check, 48 of 48 items, ran before these
and passed)::

    router markers: PASS, none but those at the notch edges
    SPARE REACH PASS
    scan shift: PASS, 16 chains, 0 failing, 9 flops unscanned
    four-state reset check: PASS, checked 38 outputs in 446 samples, 0 failures
    cell mix: PASS, SLVT 0.02 % of 58934 cells (limit 28 %), utilization 89.7 %
    four-state bench on the RTL at clk_core 1.25 ns: PASS, 12 of 12 runs passed
    four-state bench on the RTL at clk_core 1.0 ns: PASS, 12 of 12 runs passed
    CHECK VIEWS PASS

Sign-off, 800 MHz
-----------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 28 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  grid         7 of 7 items passed, 39 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  crossings    5 of 5 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 145 s
    PASS  lvs          7 of 7 items passed, 158 s
    PASS  parasitics   3 of 3 items passed, 291 s
    PASS  electrical   13 of 13 items passed, 291 s
    PASS  slack        45 of 45 items passed, 292 s
    PASS  corners      11 of 11 items passed, 292 s
    PASS  routing      5 of 5 items passed, 304 s
    PASS  coverage     3 of 3 items passed, 378 s
    PASS  power        4 of 4 items passed, 470 s
    PASS  bench        16 of 16 items passed, 496 s
    PASS  macros       19 of 19 items passed, 508 s
    PASS  gatesim      24 of 24 items passed, 560 s
    PASS  ir           2 of 2 items passed, 592 s
    PASS  rtl          7 of 7 items passed, 620 s
    PASS  drc          3 of 3 items passed, 672 s
    PASS  mutants      2 of 2 items passed, 682 s
    PASS  exceptions   3 of 3 items passed, 1360 s
    PASS  constrained  19 of 19 items passed, 1360 s
    PASS  clocks       16 of 16 items passed, 1360 s
    PASS  sdc          21 of 21 items passed, 1361 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS bise: 30 passed; not applicable: frozen, antenna, levels, faults

Sign-off, 1 GHz
---------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 25 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  grid         7 of 7 items passed, 36 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  equiv        6 of 6 items passed, 60 s
    PASS  crossings    5 of 5 items passed, 67 s
    PASS  lvs          7 of 7 items passed, 126 s
    PASS  routing      5 of 5 items passed, 324 s
    PASS  parasitics   3 of 3 items passed, 374 s
    PASS  electrical   13 of 13 items passed, 375 s
    PASS  slack        45 of 45 items passed, 376 s
    PASS  corners      11 of 11 items passed, 376 s
    PASS  bench        16 of 16 items passed, 380 s
    PASS  power        4 of 4 items passed, 465 s
    PASS  coverage     3 of 3 items passed, 470 s
    PASS  gatesim      24 of 24 items passed, 470 s
    PASS  macros       19 of 19 items passed, 470 s
    PASS  rtl          7 of 7 items passed, 583 s
    PASS  ir           2 of 2 items passed, 594 s
    PASS  drc          3 of 3 items passed, 649 s
    PASS  mutants      2 of 2 items passed, 659 s
    PASS  exceptions   3 of 3 items passed, 1464 s
    PASS  constrained  19 of 19 items passed, 1465 s
    PASS  clocks       16 of 16 items passed, 1465 s
    PASS  sdc          21 of 21 items passed, 1466 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS bise_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
