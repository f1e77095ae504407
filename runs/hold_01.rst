hold_01: hold cells and power of the release 2.0 layout, by class
==================================================================

The release 2.0 layout (signoff_06, rebuilt by release_2_0 from commit
c1ae73c) measured before any change, with the scripts of commit e3697af:
``scripts/hold_report.tcl`` on its databases (the routed one, 8_eco, and the
DEFs of the earlier stages for the stage that added each cell), and
``scripts/power_groups.py`` on the signoff_06 sign-off runs of both grades.
``make hold-report`` writes the same tables for the layout in the build
folder.

Hold cells by endpoint class and stage
--------------------------------------

A hold cell is a cell that hold repair added (named hold*) or a delay cell of
the shift-mode hold step (shift_delay*). Its class is that of every endpoint
behind it, through other hold cells and up to six levels of other logic;
cells whose endpoints fall in several classes are "mixed". Functional D
inputs are split by where the short path starts: at a register, or at an
input port (the cell's input comes from the port through repeaters only).

.. list-table::
   :header-rows: 1

   * - class
     - clock tree stage
     - shift-mode step
     - global route
     - ECO
     - all
   * - SRAM data inputs
     - 1,834
     - 0
     - 116
     - 75
     - 2,025
   * - SRAM address inputs
     - 17
     - 0
     - 2
     - 3
     - 22
   * - scan inputs (SI, scan mux A2)
     - 4,216
     - 0
     - 354
     - 677
     - 5,247
   * - scan enables
     - 1
     - 0
     - 1
     - 2
     - 4
   * - functional D from registers
     - 576
     - 0
     - 259
     - 315
     - 1,150
   * - functional D from input ports
     - 1,900
     - 162
     - 574
     - 46
     - 2,682
   * - output ports
     - 55
     - 0
     - 0
     - 0
     - 55
   * - mixed
     - 316
     - 0
     - 40
     - 97
     - 453
   * - all
     - 8,915
     - 162
     - 1,346
     - 1,215
     - 11,638

All are BUFx2 (7,863) or BUFx4 (3,775) in RVT. The count of 11,476 hold buffers
is the hold* cells; the 162 shift-mode delay cells (BUFx2, two or three for
each of 56 inputs short of shift-mode hold) come on top. The 11,638 cells take 958.5 um2 of the
10,043.9 um2 of standard cells (66,616 cells without fillers, decaps and taps).

Hold slack before repair
------------------------

Every hold cell taken out of the routed database, the layout timed at FF on
estimated wires, one mode a session (the project's func and shift
constraints). "Ends" are endpoints under the flow's 10 ps hold margin; short
is the margin less the slack, the delay that each lacks; clock-to-Q is that
of the launching register on its worst path.

.. list-table:: func mode, FF
   :header-rows: 1

   * - class
     - ends under the margin
     - worst slack
     - short, median
     - short, most
     - clock-to-Q, least / median / most
     - scan hops within one leaf / across leaves
   * - SRAM data
     - 706
     - -34.6
     - 26.4
     - 44.6
     - 26.1 / 33.8 / 57.4
     -
   * - SRAM address
     - 5
     - -4.9
     - 10.6
     - 14.9
     - 35.6 / 46.7 / 63.5
     -
   * - scan inputs
     - 3,673
     - -19.3
     - 6.6
     - 29.3
     - 25.9 / 32.4 / 54.6
     - 1 / 3,672
   * - functional D from registers
     - 216
     - -5.7
     - 5.0
     - 15.7
     - 27.9 / 32.9 / 37.1
     -
   * - functional D from input ports
     - 1,385
     - -42.3
     - 22.1
     - 52.3
     - (port)
     -
   * - output ports
     - 1
     - +9.7
     - 0.3
     - 0.3
     - 37.8
     -

The shift mode gives the same figures for SRAM and scan inputs, 280
functional ends from registers (short 4.8 median, 15.7 most) and 1,435 from
input ports (22.2, 52.3). Scan hops read the same in both modes: the kit's
scan flop keeps its SI hold check whatever SE holds.

What the figures say:

- SRAM inputs lack 26 ps at the median and 45 ps at most, the SRAM's 50 ps
  hold with uncertainty and margin less a clock-to-Q of 26 to 57 ps. 706 of
  the 894 driven pins are short, and they took 2,025 buffers, 2.9 a pin, where
  one delay cell of 23 to 55 ps at FF (HB2xp67 to HB4xp67) would do.
- Scan hops lack 6.6 ps at the median, and all but one of the 3,673 short
  hops cross from one leaf net of the tree to another: the chains were
  stitched by location before the tree was built, 6,932 of about 13,300 hops
  cross leaves, and a hop within a leaf passes. The cure is the chain order,
  not delay.
- Input ports lack 22 ps at the median and 52 at most: the hold budgets of the
  port constraints. Each port's endpoints took their own buffer chains, 2,682
  cells, where one delay cell between the port and its port buffer serves all
  of them.
- Functional D inputs from registers are few (216 to 280 ends) and short by
  about 5 ps, between leaves of the tree whose clocks differ at FF: in the
  log, skid_entry to out_entry launches at 172 ps and captures at 216 ps.
- Hold repair added 1,346 cells at global route and 1,215 in the ECO, most to
  ends that met the margin narrowly: once any end missed, the repair padded
  every end within its own allowance above the margin.

Power by group
--------------

From the signoff_06 runs, on sign-off's workload at TT (mW). Combinational
logic is given without the hold cells, which are summed from sign-off's
per-instance table of the same run.

.. list-table::
   :header-rows: 1

   * - group
     - 800 MHz
     - 1 GHz
   * - macros
     - 53.36
     - 66.40
   * - clock network
     - 3.40
     - 4.24
   * - registers
     - 7.73
     - 9.65
   * - combinational logic
     - 4.08
     - 5.10
   * - hold cells
     - 0.92
     - 1.15
   * - total
     - 69.47
     - 86.54
