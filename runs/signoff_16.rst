signoff_16: sign-off of bise revision 4 and bise_long_reach revision 2 at both grades
=====================================================================================

The record runs ran in clean clones of the commit named with each, with the
part's build folder copied from our own (layout, views and sources; stages
whose inputs changed in content are redone), as ``signoff run
signoff/NAME.toml --record -j N``, at most three runs on the machine.

.. code-block:: text

   bise_rev4, commit 7feab93 (the layout of 3aee711), 3,536 s:
   SIGNOFF PASS bise_rev4: 29 passed; not applicable: frozen, antenna, levels, faults, record
   slack hold/func/FF: 0.00677 ns, u_log.stage_entry[86]$_DFF_P_/QN to u_log.g_input[1].entry[86]$_DFF_P_/SI

   bise_long_reach_rev2, commit ec8a964 (its new tree), stopped after 18 checks:
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 3 pins over; worst u_log.g_input[0].entry[245]$_DFF_P_/D 0.3339 ns (at most 0.32)

   bise_rev4, commit ec8a964 (ECO hold margin 11.5 ps), 3,901 s:
   SIGNOFF PASS bise_rev4: 29 passed; not applicable: frozen, antenna, levels, faults, record

   bise_rev4_1ghz, commit ec8a964, 3,930 s:
   SIGNOFF PASS bise_rev4_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

   bise_long_reach_rev2, commit e4d15ef (ECO slew target 300 ps), 4,420 s:
   SIGNOFF PASS bise_long_reach_rev2: 29 passed; not applicable: frozen, antenna, levels, faults, record

   bise_long_reach_rev2_1ghz, commit e4d15ef, 4,347 s:
   SIGNOFF PASS bise_long_reach_rev2_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

The first run of revision 4 passed sign-off, but its hold at FF, +6.8 ps,
was under the +7.2 ps that the part keeps; rev4_02 raised the ECO's hold
margin for it and the layout's later runs are of that ECO. The first run of
bise_long_reach revision 2's new tree failed on the slew of a log-input
flop, which rev4_02 mended with the ECO's slew target; it was stopped
once the failure was known. The runs that count are those of commits
ec8a964 (bise revision 4) and e4d15ef (bise_long_reach revision 2); their
rows replace the earlier ones of these configurations in
``runs/signoff.csv``.

Figures
-------

From each run's report (``report.json``), slack in ps:

.. list-table::
   :header-rows: 1

   * - figure
     - bise_rev4
     - bise_rev4_1ghz
     - bise_long_reach_rev2
     - bise_long_reach_rev2_1ghz
   * - setup at SS, func / shift
     - +181.8 / +577.1
     - +49.5 / +577.1
     - +199.0 / +571.3
     - +60.7 / +571.3
   * - hold at FF, func / shift (own targets +7.2 bise, +5.0 bise_long_reach)
     - +7.9 / +8.3
     - +7.9 / +8.3
     - +8.8 / +8.8
     - +8.8 / +8.8
   * - hold at TT / SS, func
     - +16.2 / +24.8
     - +16.2 / +24.8
     - +16.7 / +29.1
     - +16.7 / +29.1
   * - clock latency / skew / port skew, ns
     - 0.312 / 0.049 / 0.032
     - 0.312 / 0.049 / 0.032
     - 0.308 / 0.048 / 0.026
     - 0.308 / 0.048 / 0.026
   * - clock slew at TT (at most 60 ps)
     - 39.5 ps
     - 39.5 ps
     - 42.8 ps
     - 42.8 ps
   * - workload power at TT (at most)
     - 55.31 mW (58.53)
     - 68.92 mW (72.79)
     - 58.21 mW (68.96)
     - 72.60 mW (85.90)
   * - static drop
     - 0.92 %
     - 1.15 %
     - 0.79 %
     - 0.99 %
   * - coverage lines / branches
     - 100 % / 99.40 %
     - 100 % / 99.40 %
     - 100 % / 99.41 %
     - 100 % / 99.41 %
   * - mutants all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - synthesized / placed cells
     - 47,146 / 62,580
     - 47,146 / 62,580
     - 57,487 / 74,999
     - 57,487 / 74,999
   * - DRC stock markers (not judged)
     - 61,940
     - 61,940
     - 69,787
     - 69,787
   * - BISnp per cycle, hosts of 16 / 20 / 32 ns (formula)
     - 1.000 / 1.000 / -
     - 1.000 / 0.943 (0.941) / -
     - 1.000 / 1.000 / 1.000
     - 1.000 / 1.000 / 1.000
   * - misses timed on ha_req (fourth core cycle), none late
     - 5,494
     - 5,461
     - 6,184
     - 6,197

The rates are the runs' ``bench_host*`` figures. The misses are the sum of
"misses timed" over the last note of each of the twelve bench runs'
logs (``bench/run.*.log`` in each run's folder): the misses to which the
bench finds the interface's latency rule applies (ha_req_ready high from
24 edges before the transfer to the fourth core cycle after it), each
asserted on ha_req from that cycle.

The worst hold at FF of revision 4 is now an RwD input into a log-input
flop (func) and a log stage flop into a spare flop's scan input (shift);
bise_long_reach revision 2's is the walker's response register into the
tracker's address register file. Sign-off's power goal for bise_long_reach
is the base part's workload power of release 2.3 (specification,
"Macro clock gating and power").
