release_4_0: release run of release 4.0
=======================================

The release run cloned commit 076cb55 into an empty folder with an empty
build folder and an empty HOME, and ran::

    make signoff THREADS=4 SIGNOFF_FLAGS=--release
    make handoff THREADS=4

make signoff took 135.2 minutes: 12 minutes to build the four layouts,
their GDS and views, then 123.3 minutes for the eight sign-off runs, two at
a time with six jobs each, beside the lane of project checks (21.1
minutes). One reading of the machine's memory during the sign-off lanes
showed 19 GiB of 47 in use; it was not monitored throughout. make handoff took
3.7 minutes. Each configuration passed with the release bars, and its
record matched runs/signoff.csv (the base part and revision 2 as written by
signoff_10, the derivative by signoff_13, revision 3 by signoff_14):

.. code-block:: text

   SIGNOFF PASS bise: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS bise_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS bise_metal_rev2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS bise_metal_rev2_1ghz: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS bise_long_reach: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS bise_long_reach_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS bise_rev3: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS bise_rev3_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

   bise_1ghz ended after 1370 s          bise_long_reach ended after 5003 s
   bise ended after 1665 s               bise_long_reach_1ghz ended after 5868 s
   bise_metal_rev2 ended after 2822 s    bise_rev3 ended after 6775 s
   bise_metal_rev2_1ghz ended after 3423 s   bise_rev3_1ghz ended after 7399 s
   project checks ended after 1264 s

Every project check passed for each part and revision (signoff rc=0),
among them, for revision 3:

.. code-block:: text

   macro clock gating, workload on build/rev3/pnr/bise_eco.v: PASS, 12 of 12 pins, 0 violations
   macro clock gating, release on build/rev3/pnr/bise_eco.v: PASS, 12 of 12 pins, 0 violations
   macro clock gating, idle on build/rev3/pnr/bise_eco.v: PASS, 12 of 12 pins, 0 violations
   IDLE POWER PASS
   cell mix: PASS, SLVT 0.04 % of 58877 cells (limit 28 %), utilization 89.8 %
   four-state bench on the RTL at clk_core 1.0 ns: PASS, 12 of 12 runs passed
   hold cells: 2300 (at most 2750)

make handoff passed for every part and revision, with CHECK VIEWS PASS four
times, MASKS PASS and revision 3's drop-in check:

.. code-block:: text

   DROP-IN PASS: 0 differences in the header, pins, directions, layers and shapes (2451 shapes compared)

Revision 2's changed-mask list equals release_2_3's (V1 to M7 changed,
every base layer unchanged). The routed DEFs equal their references: the
base's and revision 2's release_2_3's (sha256 d0dc8e2a..., c86425b5...),
the derivative's release_3_1's (49dc769f...) and revision 3's signoff_14's
(175cce47...). Revision 3's sign-off figures equal signoff_14's: power
55.127 / 68.510 mW, setup +201.7 / +71.7 ps, hold +7.3 ps, and its built
LEF equals the committed one. The README's figures of revision 3 are
signoff_14's and so this run's.

CI (.ci/run) passed on a clean clone of ead1809 with an empty HOME in 12.0
minutes (717 s; lanes: revision 3 532 s, bise_long_reach 630 s, the base
with revision 2 717 s), while the last minutes of signoff_14 ran beside it.
On a clean clone of 8767fd4, the release commit's records added and
nothing else busy, it passed in 10.4 minutes (621 s; lanes 457, 554 and
621 s). CI stays under the 20-minute aim with the three lanes, so every part keeps
its flow through placement in CI.

Not covered by this run: bise_long_reach's macro pins against release 3.0's,
which stay open in ``signoff/pending`` (power_01), and the open items of
``runs/weaknesses.rst``.
