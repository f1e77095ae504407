release_1_0: release run from a clean checkout
===============================================

A clean clone of commit 3b65119 with an empty build folder, then ``make
signoff THREADS=8 SIGNOFF_FLAGS="--release -j 8"`` and ``make handoff
THREADS=8``, 20.8 minutes in all. The sign-off command ran with its release
bars, and its record check compared the run's main figures with
runs/signoff.csv from signoff_04. The layout, every figure and every view
came out equal to signoff_04's.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 24 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  grid         7 of 7 items passed, 35 s
    PASS  crossings    5 of 5 items passed, 75 s
    PASS  design       14 of 14 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 144 s
    PASS  lvs          7 of 7 items passed, 155 s
    PASS  parasitics   3 of 3 items passed, 219 s
    PASS  electrical   13 of 13 items passed, 219 s
    PASS  slack        45 of 45 items passed, 220 s
    PASS  corners      11 of 11 items passed, 220 s
    PASS  coverage     3 of 3 items passed, 326 s
    PASS  routing      5 of 5 items passed, 390 s
    PASS  bench        16 of 16 items passed, 391 s
    PASS  macros       19 of 19 items passed, 431 s
    PASS  rtl          7 of 7 items passed, 437 s
    PASS  power        4 of 4 items passed, 456 s
    PASS  ir           2 of 2 items passed, 560 s
    PASS  gatesim      24 of 24 items passed, 580 s
    PASS  drc          3 of 3 items passed, 659 s
    PASS  mutants      2 of 2 items passed, 708 s
    PASS  exceptions   3 of 3 items passed, 1011 s
    PASS  clocks       16 of 16 items passed, 1011 s
    PASS  constrained  19 of 19 items passed, 1011 s
    PASS  sdc          21 of 21 items passed, 1013 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bise: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks in the same ``make signoff``::

    CLOCK REPORT PASS (SS and FF)
    # 0 inputs miss hold (shift-mode report, SS and FF)
    ok   outline_size  190.350 x 173.340 um (stated 190.350 x 173.340 um)
    ok   pin_table     2418 ports against flow/pins.csv
    router markers: PASS, none but those at the notch edges
    scan shift: PASS, 16 chains, 0 failing, 9 flops unscanned
    four-state reset check: PASS, checked 38 outputs in 446 samples, 0 failures
    cell mix: PASS, SLVT 0.01 % of 67708 cells (limit 28 %), utilization 89.7 %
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
    crossing pairs: 1343
        20.9  u_log.g_data_bank[0].u_ram.u_macro/clk  298.3  u_drain.read_line[120]$_DFF_P_/CLK  319.2

    corner fast
    clk_core     10772     176.6     203.2     203.2     350      26.6      80
    clk_mem       2386     176.3     204.6     204.6     420      28.2      80
    clk_reg        179     176.3     184.2     184.2     420       7.8      80
    crossing pairs: 1343
        19.9  u_log.g_data_bank[2].u_ram.u_macro/clk  184.6  u_drain.read_line[297]$_DFF_P_/CLK  204.6

Main figures
------------

Setup slack +66.2 ps (func, SS), hold slack +9.0 ps (FF, both modes), static
IR drop 1.16 %, 68.6 mW on the workload at TT, 67,708 placed cells, die area
32,995 um2.

Views
-----

Built by ``make handoff`` into ``build/handoff``; the LEF and both models
equal the copies in ``views/`` (sign-off's rebuilt check, 3 of 3).

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - committed
   * - bise.gds
     - 91,553,566
     - no
   * - bise.lef
     - 387,512
     - views/bise.lef
   * - bise_SS.lib
     - 6,244,441
     - views/bise_SS.lib
   * - bise_FF.lib
     - 6,379,642
     - views/bise_FF.lib
   * - bise.v
     - 8,738,652
     - no
   * - bise_physical.v
     - 15,625,227
     - no
   * - bise_SS.spef, bise_TT.spef, bise_FF.spef
     - 55,609,500, 55,609,498, 55,609,548
     - no
   * - bise_func.sdc
     - 989,126
     - no
   * - bise_shift.sdc
     - 1,110,019
     - no
