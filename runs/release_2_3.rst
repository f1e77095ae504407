release_2_3: release run of release 2.3
=======================================

The release run cloned commit eda7f2f into an empty folder with an empty
build folder and an empty HOME, and ran::

    make signoff THREADS=8 SIGNOFF_FLAGS="--release -j 8"
    make handoff THREADS=8

It took 103 minutes. Each configuration passed with the release bars, and
its record matched runs/signoff.csv (written by signoff_10):

.. code-block:: text

   SIGNOFF PASS bise: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS bise_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS bise_metal_rev2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS bise_metal_rev2_1ghz: 31 passed; not applicable: antenna, levels, faults

For bise_metal_rev2_1ghz, among its lines:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 142 s
   PASS  frozen       11 of 11 items passed, 164 s
   PASS  slack        45 of 45 items passed, 200 s
   PASS  drc          3 of 3 items passed, 839 s
   PASS  clocks       16 of 16 items passed, 1322 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s

Every project check of both revisions passed. These were the clock, shift,
router-marker, spare-reach, scan-shift, four-state reset, cell-mix and
four-state bench checks on each layout, plus the floorplan check, the hold
cells of revision 2 against the base ("hold cells: PASS, the same as the base
layout's"), the counter unit bench and the mutant check of the changed lines
(13 of 13). ``make handoff`` passed for both revisions, with CHECK VIEWS PASS
twice.

The changed-mask list (build/handoff_metal_rev2/bise_masks.txt) reads:

.. code-block:: text

   CHANGED LAYERS
   layer                        gds  polygons       area_um2
   V1 drawing                  21/0       126       0.040824
   M2 drawing                  20/0       103       0.603468
   ...
   M7 drawing                  70/0         5       0.567744
   MASKS PASS

Every base layer and M1 is listed unchanged. The routed DEF of the base
layout equals signoff_08's and signoff_10's (sha256 d0dc8e2a...). The
revision 2 DEF equals signoff_10's (c86425b5...). Every sign-off figure
equals signoff_10's.

Revision 1 against revision 2
-----------------------------

Metal revision 2 is the base layout of release 2.2, rebuilt (its routed DEF
equals signoff_08's), with the ECO stage of metal_01. Figures are sign-off's
unless named otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - revision 1, 800 MHz / 1 GHz
     - revision 2, 800 MHz / 1 GHz
   * - ID
     - 0x0B15_E001
     - 0x0B15_E002
   * - spares used, by kind
     - none
     - NOR2x1 5, AO22x1 1, BUFx2 1, INVx1 1, and two tie pairs rewired
   * - spares used, by group
     - none
     - spare_09 (2 NOR2), spare_13 (NOR2), spare_14 (NOR2), spare_26
       (BUFx2), spare_28 (NOR2, AO22, INV)
   * - cells added, removed, moved, resized (frozen)
     - 
     - 0, 0, 0, 0
   * - nets rerouted (frozen) / changed nets of the ECO stage
     -
     - 28 / 28
   * - masks changed (make handoff)
     -
     - V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7; none below M1, M1
       unchanged
   * - wire length, vias
     - 691,930.6 um, 649,841
     - 692,097.1 um, 650,021
   * - setup, func, SS / TT / FF
     - +202.2 / +335.3 / +407.1 ps; +72.2 / +205.3 / +277.1 ps
     - +202.8 / +335.5 / +407.0 ps; +72.8 / +205.5 / +277.0 ps
   * - hold, func, SS / TT / FF (both grades)
     - +28.8 / +18.8 / +7.2 ps
     - +28.8 / +18.8 / +7.0 ps
   * - setup, shift, SS
     - +592.9 ps
     - +592.9 ps
   * - hold, shift, SS / TT / FF
     - +28.8 / +16.6 / +7.7 ps
     - +28.8 / +17.1 / +7.7 ps
   * - clk_core insertion SS / FF (clock report)
     - 331.1 / 206.4 ps
     - 331.1 / 206.4 ps
   * - skew at SS, clk_core / clk_mem / clk_reg (clock report)
     - 33.4 / 30.5 / 9.3 ps
     - 33.4 / 30.5 / 9.3 ps (clk_mem at FF 28.5 ps against 28.4)
   * - crossing pairs, worst at SS / FF (clock report)
     - 1,342 pairs, 29.2 / 19.7 ps
     - 1,342 pairs, 29.2 / 19.7 ps
   * - sign-off's clock skew, port skew, clock pin slew
     - 38.6 ps, 15.0 ps, 39.8 ps
     - 38.6 ps, 15.1 ps, 39.8 ps
   * - static IR drop, VDD
     - 1.16 % / 1.44 %
     - 1.16 % / 1.44 %
   * - power, TT, total
     - 68.96 / 85.90 mW
     - 68.96 / 85.90 mW (+0.0004 / +0.0006 mW)
   * - power by group: macros, clock network, registers, logic, hold cells,
       spare cells (800 MHz)
     - 53.30, 3.61, 7.74, 3.94, 0.24, 0.13 mW
     - the same
   * - hold cells
     - 2,696
     - 2,696, equal by class and stage
   * - DRC (sign-off), stock markers
     - pass, 60,181
     - pass, 60,188 (M4.S.5 +4, V5.M6.AUX.2 +3)
   * - coverage, mutants
     - 100 % / 99.4 %, 30 of 30 and 20 of 20
     - the same on the patched RTL and bench, and 13 of 13 own mutants

CI (``.ci/run``, ``make check``) passed on clean clones with an empty HOME:
in 10.7 minutes on commit 4a5d048 and in 11.2 minutes on commit a4c3312.
The commits after eda7f2f change only records and documents.

What was not checked or is left:

- The seven new stock DRC markers were not traced to the rerouted nets;
  sign-off does not judge those rules.
- The ECC counts' saturation is checked on the RTL by the unit bench only
  (bench_2_3).
