release_3_1: release run of release 3.1
=======================================

The release run cloned commit 60a5f5d into an empty folder with an empty
build folder and an empty HOME, and ran::

    make signoff THREADS=8 SIGNOFF_FLAGS="--release -j 8"
    make handoff THREADS=8

make signoff took 166 minutes and make handoff 3.4. Each of the six
configurations passed with the release bars, and its record matched
runs/signoff.csv (the base part and revision 2 as written by signoff_10, the
derivative by signoff_13):

.. code-block:: text

   SIGNOFF PASS bise: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS bise_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS bise_metal_rev2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS bise_metal_rev2_1ghz: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS bise_long_reach: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS bise_long_reach_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

For bise_long_reach_1ghz, among its lines:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 257 s
   PASS  slack        45 of 45 items passed, 452 s
   PASS  drc          3 of 3 items passed, 921 s
   PASS  clocks       16 of 16 items passed, 1837 s
   PASS  record       30 of 30 items passed, 0 s

Every project check passed for each part and revision (signoff rc=0),
among them the derivative's gating check on the RTL and on the final
netlist at both grades and its idle power against release 3.0's:

.. code-block:: text

   macro clock gating, workload on build/long_reach/pnr/bise_eco.v: PASS, 16 of 16 pins, 0 violations
   macro clock gating, release on build/long_reach/pnr/bise_eco.v: PASS, 16 of 16 pins, 0 violations
   macro clock gating, idle on build/long_reach/pnr/bise_eco.v: PASS, 16 of 16 pins, 0 violations
   total                    44.0119  -35.6160         54.6457  -44.5193
   IDLE POWER PASS
   metal revision 2 mutants: PASS, 13 of 13 caught, unchanged copy passes
   cell mix: PASS, SLVT 0.05 % of 70497 cells (limit 28 %), utilization 89.7 %
   four-state bench on the RTL at clk_core 1.0 ns: PASS, 12 of 12 runs passed
   hold cells: 2917 (at most 3157)

make handoff passed for every part and revision, with CHECK VIEWS PASS three
times and MASKS PASS. Revision 2's changed-mask list equals release_2_3's
(V1 to M7 changed, every base layer and M1 unchanged).

The routed DEF of the base equals release_2_3's (sha256 d0dc8e2a...), that
of revision 2 equals release_2_3's (c86425b5...), and that of the derivative
equals signoff_13's (49dc769f...). Every sign-off figure of the derivative
equals signoff_13's: power 58.528 / 72.793 mW, setup +182.9 / +52.9 ps,
hold +9.1 ps, static drop 0.58 / 0.72 %, 70,497 placed cells. The README's
figures of the derivative are signoff_13's and so this run's.

CI (.ci/run) passed on a clean clone of 60a5f5d with an empty HOME in 18.3
minutes, beside this run.

Not covered by this run: the macro pins' arrivals against release 3.0's,
which stay open in ``signoff/pending`` (power_01), and the earlier open
items of ``runs/weaknesses.rst``.
