signoff_05: whole sign-off of the release 1.1 bench, SIGNOFF PASS
=================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` in the working
build folder on commit 48f3c74, whose RTL, constraints and layout scripts are
those of release 1.0. The layout stages were up to date by content, so the run
was the sign-off command and the project's own checks, 18.8 minutes. The run
wrote runs/signoff.csv. Two recorded figures moved, both from the workload's
new traffic (owners that write back in answer to a BISnp): bench_cycles from
3,252 to 3,280 and power from 68.59 to 69.47 mW (+1.3 %). Every other figure
equals signoff_04's.

Sign-off
--------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  grid         7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  equiv        6 of 6 items passed, 74 s
    PASS  crossings    5 of 5 items passed, 93 s
    PASS  lvs          7 of 7 items passed, 188 s
    PASS  parasitics   3 of 3 items passed, 241 s
    PASS  electrical   13 of 13 items passed, 242 s
    PASS  slack        45 of 45 items passed, 243 s
    PASS  corners      11 of 11 items passed, 243 s
    PASS  coverage     3 of 3 items passed, 296 s
    PASS  macros       19 of 19 items passed, 430 s
    PASS  bench        16 of 16 items passed, 472 s
    PASS  power        4 of 4 items passed, 554 s
    PASS  routing      5 of 5 items passed, 589 s
    PASS  rtl          7 of 7 items passed, 696 s
    PASS  gatesim      24 of 24 items passed, 720 s
    PASS  ir           2 of 2 items passed, 740 s
    PASS  drc          3 of 3 items passed, 830 s
    PASS  mutants      2 of 2 items passed, 848 s
    PASS  exceptions   3 of 3 items passed, 1100 s
    PASS  clocks       16 of 16 items passed, 1101 s
    PASS  constrained  19 of 19 items passed, 1101 s
    PASS  sdc          21 of 21 items passed, 1102 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bise: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks in the same ``make signoff``::

    CLOCK REPORT PASS (SS and FF)
    # 0 inputs miss hold (shift-mode report, SS and FF)
    ok   outline_size  190.350 x 173.340 um (stated 190.350 x 173.340 um)
    ok   pin_table     2418 ports against flow/pins.csv
    router markers: PASS, none but those at the notch edges
    scan shift: PASS, 16 chains, 0 failing, 9 flops unscanned
    four-state reset check: PASS, checked 38 outputs in 446 samples, 0 failures
    cell mix: PASS, SLVT 0.01 % of 67708 cells (limit 28 %), utilization 89.7 %
    four-state bench on the RTL: PASS, 12 of 12 runs passed

The bench's own results are in runs/bench_1_1.rst.
