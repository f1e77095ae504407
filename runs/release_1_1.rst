release_1_1: release run from a clean checkout
===============================================

A clean clone of commit 3b376ac with an empty build folder, then ``make
signoff THREADS=8 SIGNOFF_FLAGS="--release -j 8"`` and ``make handoff
THREADS=8``, 21.6 minutes in all. The sign-off command ran with its release
bars, and its record check compared the run's main figures with
runs/signoff.csv from signoff_05. Release 1.1 changes the testbench and the
documents only (runs/bench_1_1.rst), so synthesis and the layout were
rebuilt from the same sources as in release 1.0, and the layout, every
layout figure and every view came out equal to release_1_0's. The router
ended its detailed route with the same 1,734 markers at the notch pins.

Sign-off
--------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  grid         7 of 7 items passed, 38 s
    PASS  equiv        6 of 6 items passed, 75 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  crossings    5 of 5 items passed, 85 s
    PASS  lvs          7 of 7 items passed, 180 s
    PASS  parasitics   3 of 3 items passed, 216 s
    PASS  electrical   13 of 13 items passed, 216 s
    PASS  slack        45 of 45 items passed, 218 s
    PASS  corners      11 of 11 items passed, 218 s
    PASS  coverage     3 of 3 items passed, 229 s
    PASS  bench        16 of 16 items passed, 418 s
    PASS  power        4 of 4 items passed, 557 s
    PASS  macros       19 of 19 items passed, 584 s
    PASS  routing      5 of 5 items passed, 616 s
    PASS  ir           2 of 2 items passed, 657 s
    PASS  rtl          7 of 7 items passed, 715 s
    PASS  gatesim      24 of 24 items passed, 715 s
    PASS  drc          3 of 3 items passed, 770 s
    PASS  mutants      2 of 2 items passed, 778 s
    PASS  clocks       16 of 16 items passed, 1014 s
    PASS  constrained  19 of 19 items passed, 1014 s
    PASS  exceptions   3 of 3 items passed, 1014 s
    PASS  sdc          21 of 21 items passed, 1016 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bise: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks in the same ``make signoff`` and ``make handoff``::

    CLOCK REPORT PASS (SS and FF)
    # 0 inputs miss hold (shift-mode report, SS and FF)
    ok   outline_size  190.350 x 173.340 um (stated 190.350 x 173.340 um)
    ok   pin_table     2418 ports against flow/pins.csv
    router markers: PASS, none but those at the notch edges
    scan shift: PASS, 16 chains, 0 failing, 9 flops unscanned
    four-state reset check: PASS, checked 38 outputs in 446 samples, 0 failures
    cell mix: PASS, SLVT 0.01 % of 67708 cells (limit 28 %), utilization 89.7 %
    four-state bench on the RTL: PASS, 12 of 12 runs passed
    CHECK VIEWS PASS

The pending list holds one 'tool:' row, the router's markers at the notch
pins, which no sign-off check judges (runs/route_11.rst).

Clock report
------------

::

    corner slow, parasitics extract, arrivals in ps from the clk_core port
    clock        sinks  earliest    latest insertion   limit      skew   limit
    clk_core     10772     292.5     324.6     324.6     350      32.1      80
    clk_mem       2386     296.4     327.5     327.5     420      31.0      80
    clk_reg        179     295.4     307.7     307.7     420      12.3      80

    corner fast
    clk_core     10772     176.6     203.2     203.2     350      26.6      80
    clk_mem       2386     176.3     204.6     204.6     420      28.2      80
    clk_reg        179     176.3     184.2     184.2     420       7.8      80

Main figures
------------

Setup slack +66.2 ps (func, SS), hold slack +9.0 ps (FF, both modes), static
IR drop 1.16 %, 69.5 mW on the workload at TT, 67,708 placed cells, die area
32,995 um2, mutants 30 of 30 and 20 of 20, coverage 100 % of lines and 99.4 %
of branches. The workload's cycles (3,280) and power (69.5 mW) are those of
signoff_05. The views have the sizes of release_1_0, and the LEF and both
timing models equal the copies in ``views/`` (rebuilt, 3 of 3).
