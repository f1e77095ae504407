long_reach_01: first synthesis and layout of bise_long_reach
============================================================

The derivative's RTL is the released RTL with revision 2's patch and its own
(``parts/long_reach/rtl.patch``), synthesized by the base's script and laid
out by the base's flow with ``flow/long_reach.tcl`` read over the base's
settings (``make long-reach-eco``, commit 8d3f9df). The layout met every
flow target in its first pass, so no lever of the specification's list was
used. Timing is the flow's at 1 GHz unless a line says otherwise.

Synthesis
---------

.. code-block:: text

   [FLOW-040] 52077 cells, 15302 of them registers, area 15938.0; the clock of 1000 ps is met with
              2 ps to spare, by an estimate of the layout

.. list-table::
   :header-rows: 1

   * - figure
     - bise
     - bise_long_reach
   * - synthesized cells (without macros)
     - 44,163
     - 52,066
   * - registers
     - 13,328
     - 15,302
   * - cell area
     - 7,174.6 um2
     - 8,499.3 um2
   * - macros
     - 9, 7,460.8 um2
     - 11, 7,665.1 um2

The size table of the specification gives 51,047 cells and 14,947 registers
at CT_DEPTH 48 with the 32-entry queue. The second hold-queue bank adds
1,019 cells and 355 registers, about twice the plan's 500 cells: 32 more
6-bit list links, the wider head and tail of 48 lists and the 64-way
allocation. The planned size in the specification is corrected to the
measured one, and the hold-cell bar scales to 2,750 x 15,302 / 13,328 =
3,157.

Floorplan and static drop
-------------------------

The five steps with the notch and height held give W = 207.21 um, rounded
up to 207.630 um so that the notch pins, moved 17.280 um east, stay on the
M5 and M7 tracks. Core area 30,570.5 um2, starting utilization 52.9 %.

Moving the bank row east with the die would have moved the drain strip
17 um away from the divider gates; the base's farthest divided-clock
register is 95.5 um from its gate against the floorplan check's 110 um, so
the row keeps the base's x (64.368 um) and the extra width of the south arm
lies east of it. The hold queue's second bank takes a column at x 69.120 um,
12.064 um west of the first, with the same rows (131.760 and 148.560 um).
The floorplan check passes all 57 items, the divided-clock reach at 93.2 um.

Static drop at the floorplan with only the macros drawing their 1 GHz power,
fed at the M9 straps (``make ir-floorplan``):

.. list-table::
   :header-rows: 1

   * - part
     - macro power
     - VDD
     - VSS
   * - bise
     - 31.875 mW
     - 4.74 mV, 0.68 %
     - 4.65 mV, 0.66 %
   * - bise_long_reach
     - 35.625 mW
     - 5.50 mV, 0.79 %
     - 4.47 mV, 0.64 %

The register-file grid covers the new column by master, with no change to
the grid script. The check failed at 5.03 % when every macro was given
12 mW, as a test of its verdict.

Placement
---------

Setup by path group at placement (ideal clocks, scan flops, clock gates,
OCV and uncertainty in, 1 GHz), against the base's layout of the same flow:

.. list-table::
   :header-rows: 1

   * - group
     - bise
     - bise_long_reach
   * - CAM decision (cam)
     - +173.2
     - +260.1
   * - tracker issue loop
     - -100.2
     - +73.8
   * - RwD hop (rwd)
     - +76.4
     - +152.4
   * - ports
     - -88.2
     - +105.3
   * - other
     - -204.4 (642 ends)
     - -50.8 (30 ends)

The CAM decision over 48 entries keeps 260 ps at placement and 75.9 ps at
global route (base 127.8). The worst path at placement runs from the
tracker's BIRsp host register to the conflict table's retire backlog, 5.1 %
of the period; placement repair took it to +26.6 ps. Global route reads
+31.4 ps at SS and +4.7 ps of hold at FF on the flow's 10 ps margin.

After routing and the ECO stage
-------------------------------

.. code-block:: text

   # mode corner setup hold output_setup output_hold
   func      slow  200.158  32.280  241.964  63.036
   func      fast  412.459  10.071  440.901  24.885
   1ghz_func slow   54.297  32.280  111.964  63.036
   shift     fast 5416.779  10.157  622.476  -3.278

The shift mode's output hold at FF reads -3.3 ps in the flow's report, where
the base's reads -7.3 ps. Sign-off, which times the port budgets against
its own reference register, passes both (the trial below, and the base in
release_2_3). The difference between the two readings was not traced here.

.. list-table::
   :header-rows: 1

   * - figure
     - bise
     - bise_long_reach
   * - clk_core insertion SS / FF
     - 331.1 / 206.4 ps
     - 336.1 / 205.3 ps
   * - clk_core skew at SS
     - 33.4 ps
     - 30.7 ps
   * - clk_mem / clk_reg insertion at SS
     - 336.3 / 310.6 ps
     - 338.0 / 327.3 ps
   * - crossing pairs, worst at SS / FF
     - 29.2 / 19.7 ps
     - 24.4 / 12.7 ps (1,342 pairs)
   * - hold cells (bar)
     - 2,696 (2,750)
     - 2,631 (3,157)
   * - spare groups, cells, farthest cell
     - 71, 1,207, 18.6 um
     - 78, 1,326, 19.2 um
   * - router markers
     - 1,734 at the notch
     - 1,734 at the notch

The derivative's latest clk_core sinks are the ECC counters at SS
(336.1 ps), not the far conflict-table entries, so the insertion rose by
5.0 ps of the 8 ps allowed for. No spare group qualified for clk_reg flops
on the derivative's lattice (66 clk_core, 12 clk_mem), where the base has
one.

A sign-off trial of the 1 GHz configuration without the bench
(signoff_11, every check but those that need the bench or the record)
passed all 19 checks it ran: setup +64.8 ps and hold +5.0 ps, die area
35,991 um2. Its goals failed only for want of the bench's figures.
