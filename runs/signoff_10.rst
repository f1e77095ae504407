signoff_10: record run of release 2.3
=====================================

A first release run from a clean checkout of commit f97e124 with
``SIGNOFF_FLAGS="--release --record -j 8"`` was refused by the sign-off
command for each configuration::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Its project checks failed twice on revision 2 before that: the four-state
reset check expected the base ID 0x0B15_E001, and the hold-cell comparison
read the same 2,696 cells listed in another order as a difference. Both
were mended in commit 4a5d048 (the ID is a plusarg of the check, and the
comparison sorts the lines).

signoff_10 then rebuilt commit 4a5d048 from a clean checkout with an empty
build folder and ran ``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"``
(92 minutes with the earlier build kept), which wrote runs/signoff.csv for
all four configurations:

.. code-block:: text

   SIGNOFF PASS bise: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS bise_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS bise_metal_rev2: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS bise_metal_rev2_1ghz: 30 passed; not applicable: antenna, levels, faults, record

Every project check of both revisions passed: the clock, shift, router
marker, spare-reach, scan shift, four-state reset, cell-mix and four-state
bench checks on each layout, the floorplan check, the hold cells of revision
2 against the base, the counter unit bench and the mutant check of the
changed lines. ``make handoff`` of the same build passed for both revisions
(CHECK VIEWS PASS twice, MASKS PASS). The release run release_2_3 repeats it
with the release bars.
