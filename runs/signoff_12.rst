signoff_12: record runs of bise_long_reach at both grades
=========================================================

Commit ffe8935 in our own build folder, the layout of long_reach_01 with the
bench patch of the derivative in. Each configuration ran alone with the
record flag (``signoff run signoff/bise_long_reach.toml --record -j 8``,
then ``bise_long_reach_1ghz``), and ``make long-reach-checks`` ran the
project's own checks on the same layout.

.. code-block:: text

   SIGNOFF PASS bise_long_reach: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS bise_long_reach_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  ir           2 of 2 items passed, 780 s          (1 GHz: VDD 12.95 mV, 1.85 %)
   PASS  goals        6 of 6 items passed                 (bench_host32ns_bisnp_per_cycle=1)

Every own check passed: floorplan (57 items), clock report, shift-mode
hold, router markers (only the 1,734 at the notch), spare reach (19.2 um),
static drop at the floorplan (0.79 %), scan shift (16 chains), four-state
reset check, cell mix, the bench in four states (12 of 12 runs at each
grade) and the hold cells against their bar. The first pass of the checks
failed on the scan-shift and four-state testbenches, which named the base's
module; they now take the design's module name (commit 5d9e799), and the
base's scan-shift, four-state and cell-mix checks pass with them as before.

The four configurations of the base part were not run again here. Their
layouts are byte for byte those of release_2_3 (base routed DEF sha256
d0dc8e2a...), and their rows of runs/signoff.csv stay those of signoff_10.

Base against derivative
-----------------------

Base figures are release_2_3's; the derivative's are this run's and the
flow's clock report on the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - bise, 800 MHz / 1 GHz
     - bise_long_reach, 800 MHz / 1 GHz
   * - CT_DEPTH, hold-queue entries
     - 32, 32
     - 48, 64
   * - synthesized cells, registers
     - 44,163, 13,328
     - 52,066, 15,302
   * - placed cells, cell area
     - 58,934, 9,471.5 um2
     - 70,503, 11,220.7 um2
   * - outline, die area
     - 190.350 x 173.340 um, 32,995 um2
     - 207.630 x 173.340 um, 35,991 um2
   * - macros
     - 9, 7,460.8 um2
     - 11, 7,665.1 um2
   * - setup at SS, func
     - +202.2 / +72.2 ps
     - +199.1 / +64.8 ps
   * - hold at FF / TT / SS, func
     - +7.2 / +18.8 / +28.8 ps
     - +5.0 / +17.5 / +30.3 ps
   * - clk_core insertion SS / FF
     - 331.1 / 206.4 ps
     - 336.1 / 205.3 ps
   * - clk_mem / clk_reg insertion at SS
     - 336.3 / 310.6 ps
     - 338.0 / 327.3 ps
   * - clk_core skew at SS
     - 33.4 ps
     - 30.7 ps
   * - crossing pairs, worst at SS / FF
     - 29.2 / 19.7 ps
     - 24.4 / 12.7 ps
   * - clock pin slew at TT
     - 39.8 ps
     - 41.9 ps
   * - static IR drop, VDD
     - 1.16 / 1.44 %
     - 1.49 / 1.85 %
   * - static IR drop, VSS
     - 0.91 / 1.13 %
     - 0.88 / 1.09 %
   * - power on the workload, TT
     - 68.96 / 85.90 mW
     - 81.99 / 102.13 mW
   * - of which macros
     - 53.30 / 66.33 mW
     - 65.15 / 81.09 mW
   * - clock network
     - 3.61 / 4.50 mW
     - 3.78 / 4.73 mW
   * - registers
     - 7.74 / 9.67 mW
     - 8.47 / 10.57 mW
   * - logic
     - 3.94 / 4.93 mW
     - 4.21 / 5.27 mW
   * - hold cells
     - 0.24 / 0.30 mW
     - 0.24 / 0.31 mW
   * - spare cells
     - 0.13 / 0.16 mW
     - 0.15 / 0.18 mW
   * - hold cells (bar)
     - 2,696 (2,750)
     - 2,631 (3,157)
   * - spare groups, cells, area
     - 71, 1,207, 156.3 um2
     - 78, 1,326, 171.7 um2
   * - BISnp per cycle, hosts of 16 / 20 / 32 ns
     - 1.000 / 1.000 / not run at 800 MHz; 1.000 / 0.942 / not run at 1 GHz
     - 1.000 / 1.000 / 1.000 at both grades
   * - coverage, mutants
     - 100 % / 99.4 %, 30 of 30 and 20 of 20
     - 100 % / 99.4 %, 30 of 30 and 20 of 20

The macros' rise, 11.85 mW at 800 MHz, is the two added register files: each
draws 4.43 mW by its Liberty view (clock-driven internal power and leakage)
and 1.5 mW of planning figure, as the base's pair does.

The static drop at 1 GHz is 12.95 mV of the 14 mV limit, at the VDD pin of
the hold queue's ``u_fields`` register file, where the base's worst point
also lies (10.1 mV). The two columns put four register files of 1.875 mW
each beside the tracker within 30 um. The drop at the floorplan with macro
power alone was 5.5 mV, so the cells of the north arm add about 7.5 mV at
1 GHz. It meets the limit with 1.05 mV to spare and was not improved on this
layout.

Hold at FF is +5.0 ps as sign-off reads it (the flow reads +10.1 ps), 5 ps
under the flow's margin for a parent that times the block flat; the base
keeps +7.2 ps.

The DRC deck's stock markers, which sign-off does not judge, number 65,253
on the derivative against 60,181 on the base; they were not traced.
