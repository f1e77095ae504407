release_3_0: release run of release 3.0
=======================================

The release run cloned commit 8f6cd1a into an empty folder with an empty
build folder and an empty HOME, and ran::

    make signoff THREADS=8 SIGNOFF_FLAGS="--release -j 8"
    make handoff THREADS=8

make signoff took 160 minutes and make handoff 3.4. Each of the six
configurations passed with the release bars, and its record matched
runs/signoff.csv (the base part and revision 2 as written by signoff_10, the
derivative by signoff_12):

.. code-block:: text

   SIGNOFF PASS bise: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS bise_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS bise_metal_rev2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS bise_metal_rev2_1ghz: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS bise_long_reach: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS bise_long_reach_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

For bise_long_reach_1ghz, among its lines:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 86 s
   PASS  slack        45 of 45 items passed, 265 s
   PASS  drc          3 of 3 items passed, 896 s
   PASS  ir           2 of 2 items passed, 896 s
   PASS  clocks       16 of 16 items passed, 1736 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       30 of 30 items passed, 0 s

Every project check passed for each part and revision: clock, shift,
router-marker, spare-reach, scan-shift, four-state reset, cell-mix and
four-state bench checks on each layout, the floorplan check, revision 2's
hold cells against the base, counter unit bench and 13 of 13 own mutants,
and the derivative's static drop at the floorplan and hold cells against
their bar:

.. code-block:: text

   hold cells: PASS, the same as the base layout's
   metal revision 2 mutants: PASS, 13 of 13 caught, unchanged copy passes
   scan shift: PASS, 16 chains, 0 failing, 9 flops unscanned
   cell mix: PASS, SLVT 0.08 % of 70503 cells (limit 28 %), utilization 89.7 %
   four-state bench on the RTL at clk_core 1.0 ns: PASS, 12 of 12 runs passed
   hold cells: 2631 (at most 3157)
   signoff rc=0

make handoff passed for every part and revision, with CHECK VIEWS PASS three
times and MASKS PASS. Revision 2's changed-mask list equals release_2_3's (V1
to M7, every base layer and M1 unchanged).

The routed DEF of the base equals release_2_3's (sha256 d0dc8e2a...), that
of revision 2 equals release_2_3's (c86425b5...) with its 28 changed nets,
and that of the derivative equals signoff_12's (fa1d68f0...). Every sign-off
figure of the derivative equals signoff_12's; only the simulators' run times
differ.

A first release run, of commit 7c4e431, left the derivative out: its make
include named the sub-make command like the guard around its sign-off and
hand-off prerequisites, so the guard was always set. A dry run of make in
that clone then started a sign-off of its own, because the recipe calls make,
and the two collided (SIGNOFF ERROR for bise_1ghz, after SIGNOFF PASS for
bise). The run was stopped, the include mended (8f6cd1a), and this run
started afresh.

Base against derivative
-----------------------

The figures of this run equal those of the table in signoff_12, which gives
the base against the derivative at both grades: cells, area, outline,
macros, setup, hold, insertion, skew, crossing pairs, IR drop, power by
group, hold cells and spares.
