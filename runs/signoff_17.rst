signoff_17: sign-off of the four current configurations with their limits locked
=================================================================================

After the limits of bise_rev4, bise_rev4_1ghz, bise_long_reach_rev2 and
bise_long_reach_rev2_1ghz were locked and the reason text of their reset
crossing was changed, each configuration ran a whole sign-off, as
``signoff run signoff/NAME.toml -j 8`` without ``--record``, so that the
record check compares every figure with ``runs/signoff.csv`` (signoff_16's
rows). The runs used a clean clone of commit 3b6202e, one after the other.
Its build folder was copied from our own after ``make rev4-build``, ``make
long-reach-rev2-build`` and ``make handoff``. The routed DEFs of those builds
equal the signed-off ones (8_eco.def 98cd2295... and ac3499ca...), and the
hand-off passed (CHECK VIEWS PASS and DROP-IN PASS for both parts).

.. code-block:: text

   bise_rev4, first try, 2,020 s:
   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.built: there is no file build/handoff_rev4/bise.lef
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF FAIL bise_rev4 (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

   bise_rev4, 1,980 s:
   PASS  lock         3 of 3 items passed, 7 s
   PASS  rebuilt      4 of 4 items passed, 7 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS bise_rev4: 30 passed; not applicable: frozen, antenna, levels, faults

   bise_rev4_1ghz, 2,105 s:
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS bise_rev4_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

   bise_long_reach_rev2, 2,764 s:
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS bise_long_reach_rev2: 30 passed; not applicable: frozen, antenna, levels, faults

   bise_long_reach_rev2_1ghz, 2,751 s:
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS bise_long_reach_rev2_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

The first try of bise_rev4 ran without the hand-off views. The clone's build
folder held the layout folders but not ``build/handoff_rev4``, so the
rebuilt check could not run and failed. Every other check of that run
passed. Its 1 GHz twin was stopped at its start, and both parts ran again
with the views copied. The lock check now passes without the earlier note
that the limits are the configuration's own.

Each figure equals signoff_16's: the record check compared all of them.
Examples are setup at SS of +181.8 / +49.5 ps (revision 4) and +199.0 /
+60.7 ps (bise_long_reach revision 2), hold at FF of +7.9 / +8.8 ps, and
power of 55.31 / 68.92 and 58.21 / 72.60 mW. The bench logs give the same
misses timed on ha_req: 5,494, 5,461, 6,184 and 6,197.
