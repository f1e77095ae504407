signoff_15: record runs of bise revision 4 and bise_long_reach revision 2
=========================================================================

The record runs ran in clean clones of the commit named with each, with the
part's build folder copied from our own (layout, views and sources, whose
stages are redone on new content and were not), as ``signoff run
signoff/NAME.toml --record``.

.. code-block:: text

   bise_long_reach_rev2, commit a98c193 (the final layout and RTL, the bench before retire_decode):
   SIGNOFF FAIL bise_long_reach_rev2: 27 passed; ERROR clocks, sdc, constrained, exceptions
     error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   figures: power_mw=58.907 setup_slack_ns=0.198974 hold_slack_ns=0.000463 ir_drop_pct=0.893
   PASS  coverage  lines 100 % (843 of 843), branches 99.408 % (336 of 338)
   PASS  mutants   all 29 of 30 caught, control 20 of 20 (survivor 26, the retire decode)

   bise_rev4, commit 3aee711, still running when this work ended; the checks that had ended:
   PASS lock rebuilt placement size structure grid design crossings lvs equiv parasitics electrical
        slack corners bench coverage power routing macros ir

   bise_long_reach_rev2, commit 5f247b5 (patience 6, the final bench), still running when this work
   ended; the checks that had ended:
   PASS lock rebuilt placement size structure design grid crossings lvs parasitics electrical slack
        corners macros power coverage equiv bench ir routing

Neither 800 MHz run of the final commits reached its verdict within this
work: each ran its timing audits (clocks, sdc, constrained, exceptions) for
over 45 minutes with two runs and the project's checks on the machine, and
drc, gatesim, rtl, mutants and goals of revision 4 had not ended either.
The only complete figures are those of bise_long_reach revision 2 at
commit a98c193, whose layout and RTL are the final ones: every check
passed but the four that its audit's time-out ended in ERROR. Its hold at
FF in the shift mode is +0.46 ps (own target +5.0 ps, open), setup at SS
+199.0 ps (func) and +590.5 ps (shift), hold at FF in func +7.2 ps, power
58.91 mW with macros 42.92, static drop 0.89 %. runs/signoff.csv holds its
24 rows, written by that run's --record; no row of bise_rev4 was written.
Both parts therefore stay open in sign-off at both grades
(``signoff/pending``, signoff-1ghz, and the row signoff-800 for these two
runs).

Earlier runs of this record
---------------------------

Every earlier run of these configurations ended before a verdict that
counts, and the changes that followed are in rev4_01 and faults_01:

- commit 86ef935: revision 4's configurations still named revision 3's
  design files (b54e4a0 names revision 4's); bise_long_reach revision 2
  failed crossings on the gate reset's tap of the synchronizer's first
  stage (cea31a6 adds a third stage) and left two mutants alive (8f07725,
  5f247b5 add region_reuse, empty_retire and retire_decode).
- commit a98c193: revision 4 failed hold in the shift mode at FF by 0.1 ps
  (8a7cee1 raises its shift margin); bise_long_reach revision 2 passed every
  check it ended, but its timing audit ran out of its 60 minutes with three
  runs on the machine, so clocks, sdc, constrained and exceptions ended in
  ERROR (5f247b5 doubles every time-out).
- commit 5f247b5: revision 4 failed electrical on the slew of three
  log-input flops, 323.8 ps against 320 ps (3aee711 aims the ECO at 300 ps).

The 1 GHz configurations started twice on the final layouts and were
stopped both times: once with four runs on the machine, and then to let the
800 MHz runs end within the time of this work. They stay open
(``signoff/pending``, signoff-1ghz). CI runs their lock, design and bench
checks on every commit.
