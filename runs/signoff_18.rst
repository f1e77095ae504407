signoff_18: sign-off of the four current configurations after the reset documents and bench comments
=====================================================================================================

After the documents' rule for a drain or register reset at the end of
rst_core_n was corrected and the reset monitors' comments in the two
parts' bench patches were changed, each configuration ran a whole
sign-off, as ``signoff run signoff/NAME.toml -j 8`` without ``--record``,
so that the record check compares every figure with ``runs/signoff.csv``
(signoff_16's rows). The runs used a clean clone of commit ae2ba2d, one
after the other, with sign-off 1.6d. Its build folder was copied from our
own after ``make rev4-build``, ``make long-reach-rev2-build`` and ``make
handoff`` at the bench comments' commit. The routed DEFs of those builds
equal the signed-off ones (8_eco.def 98cd2295... and ac3499ca...), and the
hand-off passed (CHECK VIEWS PASS and DROP-IN PASS for both parts).

.. code-block:: text

   bise_rev4, 1,794 s:
   PASS  lock         3 of 3 items passed, 6 s
   PASS  rebuilt      4 of 4 items passed, 6 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS bise_rev4: 30 passed; not applicable: frozen, antenna, levels, faults

   bise_long_reach_rev2, 2,471 s:
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS bise_long_reach_rev2: 30 passed; not applicable: frozen, antenna, levels, faults

   bise_rev4_1ghz, 1,658 s:
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS bise_rev4_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

   bise_long_reach_rev2_1ghz, 2,493 s:
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS bise_long_reach_rev2_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

Every check of every run passed, the lock and rebuilt checks included. The
record check compared every figure, and each equals signoff_16's.
