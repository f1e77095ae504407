signoff_06: whole sign-off of both speed grades on the 1 GHz layout, SIGNOFF PASS
==================================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` in the working
build folder on commit 6c796ff, with the layout of run grade_01 (synthesis,
placement and repair at 1 GHz) up to date by content. ``make signoff`` ran
the sign-off command once for ``signoff/bise.toml`` (800 MHz) and once for
``signoff/bise_1ghz.toml`` (1 GHz), one after the other, and then the
project's own checks, 49 minutes in all. Both runs wrote runs/signoff.csv,
whose rows now hold both configurations. The four-state bench of the own
checks ran with scripts/checks.mk of commit af933a3, which adds the 1 GHz
grade to it (the make target is read when it starts).

Both grades
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, 800 MHz (signoff_05)
     - this layout, 800 MHz
     - this layout, 1 GHz
   * - setup at SS, func (worst path)
     - +66.2 ps (tracker issue loop)
     - +170.5 ps (ha_req_ready to the request path's output queue count)
     - +32.5 ps (tracker entry_valid to allocate_index)
   * - output setup at SS, func
     - not recorded
     - +240.3 ps
     - +110.3 ps
   * - setup at SS, shift
     - +568.7 ps
     - +591.6 ps
     - +591.6 ps
   * - hold at FF, func and shift
     - +9.0 ps
     - +9.5 ps
     - +9.5 ps
   * - hold at SS, func
     - +29.6 ps
     - +31.1 ps
     - +31.1 ps
   * - clk_core insertion SS / FF (clock report)
     - 324.6 / 203.2 ps
     - 328.7 / 202.0 ps
     - 328.7 / 202.0 ps
   * - clk_mem and clk_reg insertion at SS
     - 327.5 and 307.7 ps
     - 330.3 and 314.1 ps
     - 330.3 and 314.1 ps
   * - skew at SS, clk_core / clk_mem / clk_reg
     - 32.1 / 31.0 / 12.3 ps
     - 33.2 / 28.2 / 11.9 ps
     - 33.2 / 28.2 / 11.9 ps
   * - crossing pairs, worst at SS / FF (1,343 pairs)
     - 20.9 / 19.9 ps
     - 20.5 / 13.8 ps
     - 20.5 / 13.8 ps
   * - clock pin slew at TT
     - 42.3 ps
     - 40.8 ps
     - 40.8 ps
   * - SLVT share of placed cells
     - 0.01 %
     - 0.04 %
     - 0.04 %
   * - hold buffers (all RVT)
     - 12,784
     - 11,476
     - 11,476
   * - synthesized / placed cells
     - 44,139 / 67,708
     - 44,180 / 66,616
     - 44,180 / 66,616
   * - cell area
     - 10,125.8 um2
     - 10,043.9 um2
     - 10,043.9 um2
   * - power on the workload, TT (macros)
     - 69.47 mW (53.3)
     - 69.47 mW (53.4)
     - 86.54 mW (66.4)
   * - leakage at TT
     - 1.2 mW
     - 1.2 mW
     - 1.2 mW
   * - static IR drop, VDD / VSS
     - 1.16 / 0.91 %
     - 1.16 / 0.91 %
     - 1.44 / 1.13 %

The clock figures do not depend on the grade, since the tree is the same
and only the periods differ. The layout closed at 1 GHz has a better margin
at 800 MHz than release 1.1's own layout, and a little less area. Hold at
FF is the same +9.5 ps at both grades, on the scan connection from
``u_log.write_data[388]`` to ``u_log.write_data[387]``, kept by the 10 ps
hold margin of the flow. Hold repair used RVT buffers only, 1,308 fewer than
on the release 1.1 layout, and no SLVT cell was added for setup or hold. Power
follows the clock: the workload takes the same energy (282.4 and 281.4 nJ)
in 4,064 ns at 800 MHz and 3,252 ns at 1 GHz. The IR drop rises with the
macro power of the 1 GHz grade (5.0, 3.125 and 1.875 mW a macro), at the hold
queue's field register file in the north arm, as before.

The flow's own figures after the ECO (flow timing on extracted wires) read
+167.5 ps at 800 MHz and +23.4 ps at 1 GHz, 3.0 and 9.1 ps below sign-off's.

Sign-off, 800 MHz
-----------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      3 of 3 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  grid         7 of 7 items passed, 38 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  crossings    5 of 5 items passed, 88 s
    PASS  lvs          7 of 7 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  coverage     3 of 3 items passed, 232 s
    PASS  bench        16 of 16 items passed, 364 s
    PASS  parasitics   3 of 3 items passed, 375 s
    PASS  electrical   13 of 13 items passed, 375 s
    PASS  slack        45 of 45 items passed, 376 s
    PASS  corners      11 of 11 items passed, 376 s
    PASS  power        4 of 4 items passed, 495 s
    PASS  routing      5 of 5 items passed, 497 s
    PASS  macros       19 of 19 items passed, 533 s
    PASS  rtl          7 of 7 items passed, 592 s
    PASS  ir           2 of 2 items passed, 602 s
    PASS  gatesim      24 of 24 items passed, 645 s
    PASS  drc          3 of 3 items passed, 742 s
    PASS  mutants      2 of 2 items passed, 764 s
    PASS  constrained  19 of 19 items passed, 1514 s
    PASS  clocks       16 of 16 items passed, 1514 s
    PASS  exceptions   3 of 3 items passed, 1515 s
    PASS  sdc          21 of 21 items passed, 1517 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bise: 29 passed; not applicable: frozen, antenna, levels, faults, record
    N/A   frozen       the configuration freezes nothing

Sign-off, 1 GHz
---------------

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      3 of 3 items passed, 8 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  crossings    5 of 5 items passed, 102 s
    PASS  parasitics   3 of 3 items passed, 190 s
    PASS  electrical   13 of 13 items passed, 190 s
    PASS  slack        45 of 45 items passed, 191 s
    PASS  corners      11 of 11 items passed, 191 s
    PASS  lvs          7 of 7 items passed, 201 s
    PASS  equiv        6 of 6 items passed, 234 s
    PASS  coverage     3 of 3 items passed, 386 s
    PASS  macros       19 of 19 items passed, 508 s
    PASS  bench        16 of 16 items passed, 515 s
    PASS  power        4 of 4 items passed, 660 s
    PASS  rtl          7 of 7 items passed, 740 s
    PASS  routing      5 of 5 items passed, 787 s
    PASS  gatesim      24 of 24 items passed, 822 s
    PASS  drc          3 of 3 items passed, 841 s
    PASS  ir           2 of 2 items passed, 876 s
    PASS  mutants      2 of 2 items passed, 876 s
    PASS  exceptions   3 of 3 items passed, 1354 s
    PASS  constrained  19 of 19 items passed, 1354 s
    PASS  clocks       16 of 16 items passed, 1355 s
    PASS  sdc          21 of 21 items passed, 1356 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bise_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks in the same ``make signoff``::

    CLOCK REPORT PASS (SS and FF, under the constraints of each grade)
    # 0 inputs miss hold (shift-mode report, SS and FF)
    ok   outline_size  190.350 x 173.340 um (stated 190.350 x 173.340 um)
    router markers: PASS, none but those at the notch edges
    scan shift: PASS, 16 chains, 0 failing, 9 flops unscanned
    four-state reset check: PASS, checked 38 outputs in 446 samples, 0 failures
    cell mix: PASS, SLVT 0.04 % of 66616 cells (limit 28 %), utilization 89.5 %
    four-state bench on the RTL at clk_core 1.25 ns: PASS, 12 of 12 runs passed
    four-state bench on the RTL at clk_core 1.0 ns: PASS, 12 of 12 runs passed

The hand-off views of this layout were built and checked before the run
(``make handoff views-update``, CHECK VIEWS PASS), and the committed timing
models are theirs.
