bench_2_2: the last bench items and the metal revision field
============================================================

Four bench items had stood open since release 1.1, and release 2.2 adds the
metal revision field to the ID register. For each item the interface
document (or, for the rate, the specification) states the outcome first and
the bench checks it inside its existing twelve runs; no check was removed or
weakened. No new check failed on the RTL, so none of them asked for an RTL
change. Each check was seen to fail once on a bad input (the values below),
and each of those edits was reverted.

.. list-table::
   :header-rows: 1
   :widths: 22 40 18 20

   * - item
     - stated outcome and check
     - run
     - seen to fail on
   * - drain read-ahead after rst_mem_n
     - The drain reads at most four log lines ahead of its port, so a drain
       reset repeats at most four reads. The bank model counts the reads ahead
       of the port and the reads that each reset repeats, and every read must
       end transferred or repeated once the engine is quiet.
     - drain_reset
     - a limit of 3; the repeat accounting left out
   * - first drained line after rst_mem_n
     - A line already in the log banks is offered at the third drain_clk
       edge after the reset ends (six clk_core cycles). drain_valid must be
       low at the first two edges and high at the third.
     - drain_reset (after all 12 resets)
     - an expected edge of 2, and of 4
   * - close of an epoch
     - With every line read and answered, the epoch closes two core cycles
       after the BIRspI that retires the last line. With that BIRspI at edge
       n, a MemWr transferred at n+1 or n+2 is logged and one at n+3 or later
       is not. The bench sends the MemWr 1 to 4 cycles after it and checks the
       drained lines and CNT_LOGGED.
     - review_cases
     - a bound of 3 cycles
   * - random snoop-filter latency with the ready-alternation check on
     - The link model now counts every request that may be held against the
       hold queue's room, not only those it is sure are held, as the
       interface's rule for the queue's room states. Random latency starts
       at epoch 5 of test=release, where the check is on, and those epochs
       must judge at least 20 refused cycles (37 and 46 at seed 1).
     - release
     - the old model (the check fired at cycle 1646 of seed 1)
   * - BISnp rate with fixed-time hosts
     - rate = min(1, CT_DEPTH / (11 + S + H)), tolerance 0.01
       (specification, "Conflict-table depth"). test=full runs two epochs of
       1,300 single-owner lines under cold traffic with hosts of a fixed
       16 ns and 20 ns, in cycles of the run's own period, under the figures
       host16ns_* and host20ns_*.
     - full
     - an engine part of 6 cycles in the formula, at 1 GHz
   * - ID register fields
     - Bits 31:4 read the block identifier 0x0B15E00, bits 3:0 METAL_REV 1;
       each field is checked with its own message against the constants in
       the bench package.
     - registers
     - METAL_REV 2; identifier 0x0B15E01

Results
-------

On commit 885df83 (the RTL with the metal revision field), sign-off's bench
passes the twelve runs at both grades, and ``make bench-4state`` passes them
in four states at both periods. With ``make bench-4state SEEDS=20`` every run
passed at seeds 1 to 20 at both grades (240 of 240 each; a first pass at
800 MHz compiled a bench that was being edited for one of the bad-input
tests above, and was run again). Coverage stays at 100 % of lines and
99.4 % of branches, and mutants are caught at 30 of 30 and 20 of 20.

.. list-table::
   :header-rows: 1

   * - figure (test=full, seed 1)
     - 800 MHz
     - 1 GHz
   * - host16ns_reply_cycles
     - 13
     - 16
   * - host16ns_bisnp_formula / host16ns_bisnp_per_cycle
     - 1.000 / 1.000
     - 1.000 / 1.000
   * - host20ns_reply_cycles
     - 16
     - 20
   * - host20ns_bisnp_formula / host20ns_bisnp_per_cycle
     - 1.000 / 1.000
     - 0.941 / 0.942 (0.941 to 0.943 at seeds 1 to 20)

The loop was counted again from the RTL and by sweeping the host's latency:
it is 8 + S + H cycles, plus up to three cycles of read guard under traffic,
so 14 + H at the bench's three-cycle snoop filter. The specification had
counted 16 + H; the 16 ns host at 1 GHz keeps the full rate with two entries
to spare. The workload run is unchanged (bisnp_per_cycle 1.000, 3,280
cycles). Runs full, release and review_cases grew from 4,152, 6,992 and
4,531 cycles to 7,024 (7,108 at 1 GHz), 7,608 and 5,403 at seed 1.

Not covered:

- The alternation check is skipped while 28 or more requests may be held
  (0 to 74 refused cycles an epoch), since a request that has not yet had
  time to miss counts as possibly held; a fault with 24 to 27 held would
  pass. The check still runs only in the epochs where ha_req stays ready.
- The first-line latency is timed only for resets that end with a line at
  least 12 core cycles old in the log.
- The close rule is checked where a BIRspI closes the epoch, not where an
  empty snoop-filter answer does.
- The formula assumes the read guard at its most (three cycles); the
  measured guard averages 2.8 to 3, so the 20 ns rate at 1 GHz stands
  0.001 above the formula.
