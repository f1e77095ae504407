bench_1_1: the testbench of release 1.1
========================================

Release 1.0 left five gaps in the testbench against the specification's own
verification rules. Release 1.1 closes them in the bench and the documents
alone: the RTL, the constraints and the layout scripts are those of release
1.0, and no new check found a design fault. The gaps and their runs are rows
B1 to B5 of the bench review in the design review.

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - row
     - new stimulus and checks
     - runs
   * - B1
     - Owners that hold a line modified answer a BISnp with MemWr, then
       BIRspI once the home agent has completed it. Each such line must leave
       on ha_rwd and drain with its address, host, epoch and data. The
       replay of host_answers_before_writeback sends BIRspI first and the
       MemWr after the close, which must reach the home agent unlogged.
     - workload (a quarter of the owners, inside the measured traffic),
       review_cases
   * - B2
     - Transfers offered at every port of a reset's domain at the edge where
       the reset ends, where they must be refused, and in the cycle after it,
       where they must be taken; monitors of the reset windows in every run.
     - resets, reset_min; every run
   * - B3
     - Register requests dropped by rst_reg_n and presented again; snoop
       filter answers up to 100 cycles late, often back to back, and
       sf_req_ready stalls of 1 to 4 and 21 to 60 cycles, with every line of
       each region checked.
     - registers, resets, reset_min; release
   * - B4
     - The port check after rst_core_n falls moved from 10 ps to 40 ps, still
       ahead of the next clock edge (it raced the four-state cell models'
       10 ps flop delay), and ``make bench-4state`` runs every bench run on
       the RTL in the four-state simulator.
     - resets, reset_min, clock_ratio, review_cases; all runs
   * - B5
     - The SRAM models count each bank's enabled edges, and the bench checks
       the enable rule of the specification ("Log and drain"): the six banks
       in lockstep, reads only of written lines, none in an idle engine.
     - every run

Results
-------

Sign-off's function checks on commit 48f3c74 (``signoff run --only
design,bench,coverage,mutants,gatesim``, gatesim on the netlists of release
1.0, whose RTL is unchanged)::

    PASS  design       14 of 14 items passed, 20 s
    PASS  bench        16 of 16 items passed, 56 s
    PASS  coverage     3 of 3 items passed, 57 s
    PASS  gatesim      24 of 24 items passed, 166 s
    PASS  mutants      2 of 2 items passed, 179 s
    figures: ... bench_bisnp_per_cycle=1 bench_writebacks_per_cycle=0.5 bench_drain_lines_per_mem_cycle=1 bench_cycles=3280

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - mutants caught, all / control
     - 29 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - line / branch coverage
     - 100 % / 99.4 %
     - 100 % / 99.4 %
   * - workload cycles (bench_cycles)
     - 3,252
     - 3,280
   * - simulated cycles, all twelve runs at seed 1 (sign-off's bench)
     - 47,706
     - 49,862
   * - BISnp, logged writebacks, drained lines per cycle
     - 1.000, 0.500, 1.000
     - 1.000, 0.500, 1.000

Seeds
-----

Every run, not only the changed ones, ran at seeds 1 to 20 on the RTL in the
four-state simulator (``make bench-4state SEEDS=20``, 69 s): 240 of 240
passed. The workload gave 1.000, 0.500 and 1.000 at every seed. Cycle
counts over the seeds:

.. list-table::
   :header-rows: 1

   * - run
     - cycles
   * - workload
     - 3,280 to 3,420
   * - resets
     - 2,080 to 2,154
   * - reset_min
     - 9,112 to 9,656
   * - clock_ratio
     - 1,646 to 1,706
   * - full
     - 4,020 to 4,116
   * - release
     - 7,052 to 7,284
   * - birsp_errors
     - 1,304
   * - drain_reset
     - 1,584 to 1,644
   * - ecc
     - 3,596
   * - review_cases
     - 4,471 to 4,567
   * - walk_race
     - 7,336 to 7,528
   * - registers
     - 3,772 to 3,812

The changed runs also passed at seeds 1 to 20 in Verilator while they were
written.

Each new check seen to fail
---------------------------

Each was shown on a scratch copy with a bad bench model or an RTL mutant put
in by hand, none committed.

.. list-table::
   :header-rows: 1

   * - bad input
     - what failed
   * - a host that answers one cycle after the BISnp
     - the host rule and the answer checks (workload, review_cases)
   * - LOG_EN cleared in the measuring window
     - an answer not certain to be logged
   * - the model records the wrong epoch
     - the drained-line check of the answers
   * - 8 in 256 dirty owners in place of 64
     - the workload's share of answers (59 of 1,024)
   * - RTL logging with no open epoch
     - the replay (CNT_LOGGED 248 to 249)
   * - m2s_bic_ready rising a cycle late after reset
     - the first-cycle offer in resets and reset_min
   * - the drain output not cleared by rst_mem_n
     - the drain_valid window
   * - reg_ack ignoring rst_reg_n
     - the reg_ack window and the requests presented again
   * - LOG_EN cleared by rst_reg_n
     - CTRL read presented again gave c0
   * - random snoop-filter latency turned off
     - the run's count of late answers and stalls
   * - data bank 3 chip enable tied to 1 (the survivor)
     - banks out of step at cycle 1
   * - read-slot or write-slot enable forced to 1
     - reads beyond writes, idle enable
   * - the bench counting each drain transfer twice
     - lines transferred but not read
   * - the release 1.0 bench in ``make bench-4state``
     - resets, reset_min, clock_ratio, review_cases

Not shown to fail: the instance-count check of the SRAM models and the
bank check's end-of-run misses ("never counted", "no idle cycle").

Bench faults found
------------------

- The model counted a logged RwD in LOG_EMPTY from its transfer, while the
  engine counts it from its write slot. With answers trickling into a nearly
  empty log, workload failed at seed 1 (STATUS 00000005 for 00000001). The
  interface now states the rule (at most 8 core cycles while the log has
  room), and the model leaves LOG_EMPTY open only in that window.
- The model expected WALK_DONE after the last line's snoop-filter read. The
  engine raises it when the last line's conflict-table entry is written,
  which under long sf_req stalls comes far earlier (release, seed 1). The
  interface now states when WALK_DONE rises; the model leaves it open only
  while random latency is on.
- The resets run did not always have a BISnp outstanding at its block reset,
  though its row said so. It now holds the answers back.

Left open
---------

- The link model's check that m2s_req_ready is not low two cycles running
  while the hold queue has room reads the room from the requests the model
  is sure are held. With slow answers it fired on a full queue, so the
  random snoop-filter latency runs only in the epochs where that check is
  off.
- The documents do not bound how many lines the drain reads ahead, so the
  bench does not bound the reads repeated after a drain reset (up to 46 in
  twelve resets of drain_reset).
- After a block reset, sf_rsp and ha_fence_done are not offered in the first
  cycle, because nothing is outstanding to answer. No latency is stated for
  the first drained line after rst_mem_n, so none is checked.
- In reset_min's rounds of all three resets the drain and register windows
  are judged by the block-reset rule alone.
- A MemWr transferred between the retiring BIRspI and the close may be
  logged or not; the bench accepts either, since the documents give no
  bound on that interval.
