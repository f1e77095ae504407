signoff_07: both speed grades on the layout with hold recovery, SIGNOFF PASS
============================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` in the working
build folder on commit af46594, whose layout is trial D of hold_02 (chains
ordered by clock leaf, one delay cell per short SRAM input, input port and
scan hop, hold repair mending only the ends that miss the margin). The RTL,
the synthesized netlist (44,180 cells), the outline, the pins and every
margin are those of release 2.0. ``make signoff`` ran the sign-off command
for ``signoff/bise.toml`` (800 MHz) and ``signoff/bise_1ghz.toml``
(1 GHz), one after the other, and the project's own checks, 41 minutes in
all; the clock, shift-mode and floorplan reports had been built from the same
database just before (``make clock-report shift-report check-floorplan``).
Both runs wrote runs/signoff.csv. The hand-off views were built and checked
before the run (``make handoff views-update``, CHECK VIEWS PASS).

Before and after
----------------

Release 2.0 is signoff_06 (the layout that release_2_0 rebuilt); hold cells
and power by group are from ``scripts/hold_report.tcl`` and
``scripts/power_groups.py`` on each layout and its sign-off runs (hold_01
for release 2.0). Times in ps. Where one figure serves both grades, it is
given once.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0, 800 MHz / 1 GHz
     - this layout, 800 MHz / 1 GHz
   * - hold cells, all stages
     - 11,638 (11,476 hold buffers, 162 shift-mode cells)
     - 2,495
   * - of them at SRAM data and address inputs
     - 2,047
     - 818
   * - on scan hops
     - 5,247
     - 433
   * - behind input ports (shift-mode cells included)
     - 2,682
     - 937
   * - at functional D inputs from registers
     - 1,150
     - 292
   * - output ports, scan enables, mixed
     - 512
     - 15
   * - added at the tree / shift step / global route / ECO
     - 8,915 / 162 / 1,346 / 1,215
     - 2,107 / 47 / 326 / 15
   * - placed cells (no fillers, decaps, taps)
     - 66,616
     - 57,428
   * - cell area
     - 10,043.9 um2
     - 9,274.3 um2
   * - hold cell area
     - 958.5 um2
     - 193.3 um2
   * - final utilization, cells and macros over the core (cell-mix check)
     - 63.4 %
     - 60.6 %
   * - the same with taps and decaps
     - 89.5 %
     - 89.7 %
   * - power on the workload, TT: macros
     - 53.36 / 66.40 mW
     - 53.34 / 66.38 mW
   * - clock network
     - 3.40 / 4.24 mW
     - 3.39 / 4.24 mW
   * - registers
     - 7.73 / 9.65 mW
     - 7.74 / 9.67 mW
   * - combinational logic (hold cells apart)
     - 4.08 / 5.10 mW
     - 3.99 / 4.99 mW
   * - hold cells
     - 0.92 / 1.15 mW
     - 0.23 / 0.29 mW
   * - total
     - 69.47 / 86.54 mW
     - 68.70 / 85.57 mW
   * - leakage at TT
     - 1.21 mW
     - 1.20 mW
   * - setup, func, SS / TT / FF, 800 MHz
     - +170.5 / +314.9 / +394.2
     - +164.2 / +314.6 / +397.1
   * - setup, func, SS / TT / FF, 1 GHz
     - +32.5 / +184.9 / +264.2
     - +34.2 / +184.6 / +267.1
   * - setup, shift, SS / TT / FF
     - +591.6 / +623.3 / +637.4
     - +591.8 / +622.6 / +637.4
   * - hold, func and shift, SS / TT / FF
     - +31.1 / +17.2 / +9.5
     - +26.7 / +16.8 / +7.9
   * - clk_core insertion SS / FF (clock report)
     - 328.7 / 202.0
     - 328.6 / 201.6
   * - clk_mem and clk_reg insertion at SS
     - 330.3 and 314.1
     - 331.6 and 314.0
   * - skew at SS, clk_core / clk_mem / clk_reg
     - 33.2 / 28.2 / 11.9
     - 32.2 / 28.9 / 11.8
   * - crossing pairs, worst at SS / FF (1,343 pairs)
     - 20.5 / 13.8
     - 21.0 / 15.9
   * - clock pin slew at TT
     - 40.8
     - 41.3
   * - SLVT share of placed cells
     - 0.04 %
     - 0.05 %
   * - static IR drop, VDD, 800 MHz / 1 GHz
     - 1.16 / 1.44 %
     - 1.16 / 1.44 %
   * - router markers
     - 1,734, all at the notch pins
     - 1,734, all at the notch pins
   * - DRC (sign-off): violations / stock markers not judged
     - 0 / 58,722
     - 0 / 58,918

What moved and why:

- Hold cells fell by 79 %, under the target of 5,738. 9,188 fewer cells
  were placed: 9,143 fewer hold cells and 45 fewer other cells. Of the 2,495
  hold cells, 2,235 are the kit's delay cells (HB1xp67 to HB4xp67) and
  260 are buffers.
- Hold at FF fell from +9.5 to +7.9 ps and at SS from +31.1 to +26.7 ps.
  Hold repair no longer pads ends that already meet the flow's 10 ps margin,
  so the worst end now sits near the margin as the flow reads it (+10.2 ps
  after the ECO) and 2.3 ps under it as sign-off reads it, in the log
  (``u_log.stage_entry[3]`` to ``u_log.skid_entry[3]``, a register
  pair on two leaves). Release 2.0's +9.5 ps end was 0.7 ps under the flow's
  figure too. The 10 ps uncertainty in the constraints and the 10 ps flow
  margin are unchanged.
- Setup at 1 GHz rose by 1.7 ps; at 800 MHz it fell by 6.3 ps and keeps
  +164 ps. By path group at 1 GHz (``scripts/path_groups.tcl`` on the routed
  database with extracted wires, the flow's timer): issue loop +69.7, CAM
  +94.7, RwD +78.7, SRAM inputs on clk_core +212.4 (grade_01's routed layout:
  +227.8), SRAM outputs on clk_mem +535.7, ports +31.3, other
  +55.8 ps. The SRAM delay cells cost setup only where paths
  had several hundred ps to spare.
- Power fell at both grades, by 0.77 mW and 0.97 mW, almost all in the hold
  cells (0.69 and 0.86 mW) and in the combinational logic (0.09 and 0.11
  mW). Registers read 0.01 and 0.02 mW more and the macros 0.02 mW less; the
  register count and the workload are the same, and these small moves were
  not traced further. The workload's energy fell from 282.4 to 279.2 nJ at 800 MHz
  and from 281.4 to 278.2 nJ at 1 GHz.
- The tree, its insertion and skew, and the IR drop are those of release
  2.0 within 2.1 ps and 0.01 %. No clock offset is scheduled.
- The freed rows take fillers and decaps: the DRC deck's stock markers, in
  rules that sign-off does not judge, rose by 196.

The chain items of the floorplan check were also run on the routed database
(``scripts/check_floorplan.tcl`` with CHECK_DB set to 8_eco.odb): 16
chains of the same lengths, each in one clock tree, and every other item but
the placement-stage utilization bound (70 %, which a routed database with its
tree, hold cells and port buffers exceeds at 92.1 %) passes. The scan shift
check traces the routed chains in the final netlist.

Sign-off, 800 MHz
-----------------

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      3 of 3 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 29 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  grid         7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  crossings    5 of 5 items passed, 80 s
    PASS  lvs          7 of 7 items passed, 148 s
    PASS  parasitics   3 of 3 items passed, 165 s
    PASS  electrical   13 of 13 items passed, 166 s
    PASS  slack        45 of 45 items passed, 167 s
    PASS  corners      11 of 11 items passed, 168 s
    PASS  equiv        6 of 6 items passed, 264 s
    PASS  coverage     3 of 3 items passed, 282 s
    PASS  routing      5 of 5 items passed, 403 s
    PASS  bench        16 of 16 items passed, 488 s
    PASS  power        4 of 4 items passed, 621 s
    PASS  macros       19 of 19 items passed, 630 s
    PASS  gatesim      24 of 24 items passed, 658 s
    PASS  rtl          7 of 7 items passed, 683 s
    PASS  drc          3 of 3 items passed, 704 s
    PASS  ir           2 of 2 items passed, 712 s
    PASS  mutants      2 of 2 items passed, 737 s
    PASS  clocks       16 of 16 items passed, 1136 s
    PASS  exceptions   3 of 3 items passed, 1136 s
    PASS  constrained  19 of 19 items passed, 1136 s
    PASS  sdc          21 of 21 items passed, 1138 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bise: 29 passed; not applicable: frozen, antenna, levels, faults, record

Sign-off, 1 GHz
---------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      3 of 3 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 24 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  grid         7 of 7 items passed, 36 s
    PASS  equiv        6 of 6 items passed, 74 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  crossings    5 of 5 items passed, 78 s
    PASS  lvs          7 of 7 items passed, 158 s
    PASS  bench        16 of 16 items passed, 216 s
    PASS  coverage     3 of 3 items passed, 261 s
    PASS  routing      5 of 5 items passed, 327 s
    PASS  parasitics   3 of 3 items passed, 327 s
    PASS  electrical   13 of 13 items passed, 328 s
    PASS  slack        45 of 45 items passed, 330 s
    PASS  corners      11 of 11 items passed, 330 s
    PASS  macros       19 of 19 items passed, 498 s
    PASS  power        4 of 4 items passed, 542 s
    PASS  rtl          7 of 7 items passed, 556 s
    PASS  gatesim      24 of 24 items passed, 635 s
    PASS  ir           2 of 2 items passed, 648 s
    PASS  drc          3 of 3 items passed, 652 s
    PASS  mutants      2 of 2 items passed, 666 s
    PASS  exceptions   3 of 3 items passed, 1268 s
    PASS  clocks       16 of 16 items passed, 1268 s
    PASS  constrained  19 of 19 items passed, 1269 s
    PASS  sdc          21 of 21 items passed, 1270 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bise_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks of the same layout::

    CLOCK REPORT PASS (SS and FF, under the constraints of each grade)
    # 0 inputs miss hold (shift-mode report, SS and FF)
    ok   outline_size  190.350 x 173.340 um (stated 190.350 x 173.340 um)
    router markers: PASS, none but those at the notch edges
    scan shift: PASS, 16 chains, 0 failing, 9 flops unscanned
    four-state reset check: PASS, checked 38 outputs in 446 samples, 0 failures
    cell mix: PASS, SLVT 0.05 % of 57428 cells (limit 28 %), utilization 89.7 %
    four-state bench on the RTL at clk_core 1.25 ns: PASS, 12 of 12 runs passed
    four-state bench on the RTL at clk_core 1.0 ns: PASS, 12 of 12 runs passed
