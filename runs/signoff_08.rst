signoff_08: both speed grades on the base-layer layout, SIGNOFF PASS
====================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` in the working
build folder on commit 885df83: the RTL with the metal revision field
(commit a5ed48c), the testbench with the last bench items (bench_2_2), and
the layout with 71 spare groups, the metal revision tie pairs and the macro
feeds of spares_01. ``make signoff`` ran the sign-off command for
``signoff/bise.toml`` (800 MHz) and ``signoff/bise_1ghz.toml`` (1 GHz), one
after the other, and the project's own checks, 42 minutes in all. Both runs
wrote runs/signoff.csv. The hand-off views were built and checked before the
run (``make handoff views-update``, CHECK VIEWS PASS, commit 885df83). A
first whole run on the same layout a few minutes earlier (views not yet
committed, testbench of release 2.1) failed only the record check of each
grade, on cell area (9,471.5 against 9,274.3 um2) and setup at SS (+202.2
and +72.2 ps against +164.2 and +34.2 ps); every other check passed.

Before and after
----------------

Release 2.1 is signoff_07 (the layout that release_2_1 rebuilt). Hold cells
come from ``make hold-report``, power by group from
``scripts/power_groups.py`` on each layout's sign-off runs, and the clock
figures from the project's clock report. Times in ps. Where one figure
serves both grades, it is given once.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1, 800 MHz / 1 GHz
     - this layout, 800 MHz / 1 GHz
   * - spare groups, cells, area
     - none
     - 71 groups (51 base lattice, 11 at macro pin edges, 5 register logic,
       3 drain, 1 gap), 1,207 cells, 156.3 um2
   * - spare flops by clock
     - none
     - 116 clk_core, 24 clk_mem, 2 clk_reg
   * - reach: farthest placed cell from a group's middle
     - no group
     - 18.6 um (limit 20)
   * - hold cells, all stages
     - 2,495
     - 2,696
   * - at SRAM data and address inputs
     - 818
     - 929
   * - on scan hops
     - 433
     - 471
   * - behind input ports (shift-mode cells included)
     - 937
     - 862
   * - at functional D inputs from registers
     - 292
     - 419
   * - output ports, scan enables, mixed
     - 15
     - 15
   * - added at the tree / shift step / global route / ECO
     - 2,107 / 47 / 326 / 15
     - 2,335 / 48 / 303 / 10
   * - placed cells (no fillers, decaps, taps)
     - 57,428
     - 58,934
   * - cell area
     - 9,274.3 um2
     - 9,471.5 um2
   * - final utilization, cells and macros over the core
     - 60.6 %
     - 61.3 %
   * - the same with taps and decaps (cell-mix check)
     - 89.7 %
     - 89.7 %
   * - power on the workload, TT: macros
     - 53.34 / 66.38 mW
     - 53.30 / 66.33 mW
   * - clock network
     - 3.39 / 4.24 mW
     - 3.61 / 4.50 mW
   * - registers (spare flops apart)
     - 7.74 / 9.67 mW
     - 7.74 / 9.67 mW
   * - combinational logic (hold and spare cells apart)
     - 3.99 / 4.99 mW
     - 3.94 / 4.93 mW
   * - hold cells
     - 0.23 / 0.29 mW
     - 0.24 / 0.30 mW
   * - spare cells
     - none
     - 0.13 / 0.16 mW
   * - total
     - 68.70 / 85.57 mW
     - 68.96 / 85.90 mW
   * - leakage at TT
     - 1.20 mW
     - 1.20 mW
   * - setup, func, SS / TT / FF, 800 MHz
     - +164.2 / +314.6 / +397.1
     - +202.2 / +335.3 / +407.1
   * - setup, func, SS / TT / FF, 1 GHz
     - +34.2 / +184.6 / +267.1
     - +72.2 / +205.3 / +277.1
   * - setup, shift, SS / TT / FF
     - +591.8 / +622.6 / +637.4
     - +592.9 / +620.1 / +634.6
   * - hold, func, SS / TT / FF
     - +26.7 / +16.8 / +7.9
     - +28.8 / +18.8 / +7.2
   * - hold, shift, SS / TT / FF
     - +26.7 / +16.8 / +7.9
     - +28.8 / +16.6 / +7.7
   * - clk_core insertion SS / FF (clock report, spare flops counted)
     - 328.6 / 201.6
     - 331.1 / 206.4
   * - clk_mem and clk_reg insertion at SS
     - 331.6 and 314.0
     - 336.3 and 310.6
   * - skew at SS, clk_core / clk_mem / clk_reg
     - 32.2 / 28.9 / 11.8
     - 33.4 / 30.5 / 9.3
   * - crossing pairs, worst at SS / FF
     - 21.0 / 15.9 (1,343 pairs)
     - 29.2 / 19.7 (1,342 pairs)
   * - clock pin slew at TT
     - 41.3
     - 39.8
   * - SLVT share of placed cells
     - 0.05 %
     - 0.02 %
   * - static IR drop, VDD, 800 MHz / 1 GHz
     - 1.16 / 1.44 %
     - 1.16 / 1.44 %
   * - router markers
     - 1,734, all at the notch pins
     - 1,734, all at the notch pins
   * - DRC (sign-off): violations / stock markers not judged
     - 0 / 58,918
     - 0 / 60,181
   * - bench: BISnp per cycle with 16 ns / 20 ns hosts at 1 GHz
     - not measured
     - 1.000 / 0.942 (formula 1.000 / 0.941)

What moved and why:

- The spares add 1,207 cells and 156.3 um2, 1.7 % of the cell area, and
  0.13 and 0.16 mW, almost all in the 142 spare flops' clock pins; the
  clock network, with 142 more sinks, draws 0.22 and 0.26 mW more (the
  spares' share of that and the new tree's were not separated).
- Hold cells rose by 201 and other cells by 98; with them the placed cells
  rose by 1,506 and the cell area by 197.2 um2. The netlist that synthesis
  made with the metal revision field needs more hold cells at every tree
  tried, 3,017 without spares (spares_01), so the rise beyond the spares
  follows the netlist, not the spares. Hold cells stay under the bar of
  2,750.
- Setup at SS rose by 38.0 ps at both grades. The worst 1 GHz path is the
  tracker's issue loop in this netlist.
- Hold at FF fell from +7.9 to +7.2 ps in the func mode, on an input path
  (``m2s_rwd_addr[26]`` to ``u_log.g_input[0].entry[30]``), and is +7.7 ps
  in the shift mode at a metadata bank input; the flow reads +10.1 ps.
- clk_core's insertion rose by 2.5 ps at SS and its skew by 1.2 ps; the worst
  crossing pair rose by 8.2 ps, since each macro now takes the earliest feed
  near it. Every clock figure counts the spare flops.
- The DRC deck's stock markers rose by 1,263 with the spares' cells and the
  changed fill.

The floorplan check passed its 48 items on the placed database, the spare
reach check on the routed DEF (18.6 um at most), the router-marker check,
the scan shift check through all 16 chains (13,461 flops, the 142 spare
flops among them), the four-state reset check, the cell-mix check (SLVT
0.02 %) and the four-state bench at both periods.

Sign-off, 800 MHz
-----------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  grid         7 of 7 items passed, 36 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  lvs          7 of 7 items passed, 136 s
    PASS  parasitics   3 of 3 items passed, 160 s
    PASS  electrical   13 of 13 items passed, 161 s
    PASS  slack        45 of 45 items passed, 165 s
    PASS  corners      11 of 11 items passed, 166 s
    PASS  crossings    5 of 5 items passed, 225 s
    PASS  bench        16 of 16 items passed, 315 s
    PASS  coverage     3 of 3 items passed, 336 s
    PASS  routing      5 of 5 items passed, 465 s
    PASS  power        4 of 4 items passed, 482 s
    PASS  ir           2 of 2 items passed, 572 s
    PASS  macros       19 of 19 items passed, 636 s
    PASS  rtl          7 of 7 items passed, 638 s
    PASS  gatesim      24 of 24 items passed, 661 s
    PASS  drc          3 of 3 items passed, 678 s
    PASS  mutants      2 of 2 items passed, 699 s
    PASS  exceptions   3 of 3 items passed, 1289 s
    PASS  clocks       16 of 16 items passed, 1289 s
    PASS  constrained  19 of 19 items passed, 1290 s
    PASS  sdc          21 of 21 items passed, 1291 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bise: 29 passed; not applicable: frozen, antenna, levels, faults, record

Sign-off, 1 GHz
---------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 29 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  grid         7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  crossings    5 of 5 items passed, 78 s
    PASS  lvs          7 of 7 items passed, 176 s
    PASS  parasitics   3 of 3 items passed, 198 s
    PASS  electrical   13 of 13 items passed, 198 s
    PASS  slack        45 of 45 items passed, 200 s
    PASS  corners      11 of 11 items passed, 200 s
    PASS  equiv        6 of 6 items passed, 219 s
    PASS  coverage     3 of 3 items passed, 384 s
    PASS  bench        16 of 16 items passed, 510 s
    PASS  routing      5 of 5 items passed, 538 s
    PASS  power        4 of 4 items passed, 548 s
    PASS  macros       19 of 19 items passed, 569 s
    PASS  rtl          7 of 7 items passed, 597 s
    PASS  ir           2 of 2 items passed, 636 s
    PASS  gatesim      24 of 24 items passed, 652 s
    PASS  drc          3 of 3 items passed, 745 s
    PASS  mutants      2 of 2 items passed, 751 s
    PASS  clocks       16 of 16 items passed, 1227 s
    PASS  constrained  19 of 19 items passed, 1227 s
    PASS  exceptions   3 of 3 items passed, 1227 s
    PASS  sdc          21 of 21 items passed, 1228 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bise_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

Power by group (``scripts/power_groups.py``)::

    # power on sign-off's workload at TT by group, mW (scripts/power_groups.py); registers and combinational
    # without the hold and spare cells, which are summed from sign-off's per-instance table
    group                          800 MHz                 1 GHz
    macros                           53.30                 66.33
    clock network                     3.61                  4.50
    registers                         7.74                  9.67
    combinational                     3.94                  4.93
    hold cells                        0.24                  0.30
    spare cells                       0.13                  0.16
    total                            68.96                 85.90
    hold cells (n)                    2696                  2696
    spare cells (n)                   1207                  1207
