bench_3_0: the derivative's bench
=================================

The bench patch of bise_long_reach (``parts/long_reach/tb.patch``, commit
d39f97b) applied after revision 2's bench patch, on the derivative's RTL.
Runs: ``signoff run`` with lock, design and bench at both grades, coverage and
mutants at 800 MHz, in a build folder of its own, and seeds 1 to 5 of
test=full and test=release at both grades. The same checks ran again in the
record runs of signoff_12, coverage and mutants at both grades.

What the patch changes
----------------------

- The bench package sets CT_DEPTH 48, HOLD_DEPTH 64 and the part identifier
  0x0B15_E48 with METAL_REV 1. The reference model already took its depths
  and the expected ID from the package, and its table and hold-queue bounds
  were parametric, so the model itself is unchanged.
- The bench instantiates bise_long_reach with no parameter override.
- test=full walks CT_DEPTH + 8 = 56 lines and waits for 48 table entries,
  sends 72 requests (eight on each of nine lines) and expects exactly 64 held,
  and adds a host of a fixed 32 ns beside the 16 ns and 20 ns hosts.
- test=release has eight epochs of CT_DEPTH x 3/2 = 72 lines. Its release
  chains are eight lines of eight requests, filling all 64 entries, in six
  groups that put a chain on every table entry, with a time limit of their
  own. A directed part then fills the queue with 72 requests on nine lines
  and checks, over 116 clk_core edges, that m2s_req_ready stays low while one
  BIConflict, 11 BIRsp and 16 RwD are taken.
- Revision 2's checks are unchanged (ECC count steps, 18 drain_poison lines
  in test=ecc).

Figures
-------

.. list-table::
   :header-rows: 1

   * - host
     - 800 MHz: cycles, rate
     - 1 GHz: cycles, rate
   * - testbench, 12 cycles
     - 12, 1.000
     - 12, 1.000
   * - 16 ns
     - 13, 1.000
     - 16, 1.000
   * - 20 ns
     - 16, 1.000
     - 20, 1.000
   * - 32 ns
     - 26, 1.000
     - 32, 1.000 (loop 46)

Every rate equals its formula. Coverage is 829 of 829 lines and 333 of 335
branches (``bise_regs.sv:206`` and ``bise_tracker.sv:242`` are the two else
branches not taken), and the mutants 30 of 30 and 20 of 20. A counter added to
a scratch copy of the RTL (not kept) counted 32 writes and reads of the high
bank in test=full and 224 in test=release; the workload never reaches it.
Seeds 1 to 5 pass at both grades. test=release takes at most 9,164 of its
12,000-cycle watchdog, test=full about 8,500 of 16,000. Later, every run at
seeds 1 to 20 in the four-state simulator (``make long-reach-bench-4state
SEEDS=20``, commit a0d0dd3) passed 240 of 240 at each grade, and all 40
runs of test=full measured 1.000 for the 20 ns and the 32 ns host.

Seen to fail
------------

Each new check was run on a bad input in a scratch build:

.. list-table::
   :header-rows: 1

   * - bad input
     - what failed
   * - the base's depths (CT_DEPTH 32, 32 entries)
     - test=full: "conflict table never filled (32 lines)"; test=release: the
       chain limit, "32 of 64 requests held" (behind the existing alternation
       check)
   * - CT_DEPTH 48 with a 32-entry queue
     - test=full: "hold queue took 32 requests, expected 64"
   * - a 32 ns host on the base's depths
     - 0.801 at 1.25 ns (loop 40) and 0.700 at 1.0 ns (loop 46), under the
       formula's 1.000 less 0.01
   * - revision 2's ID 0x0B15_E002
     - test=registers, and the model's ID check in every other run tried
   * - a queue that never stalls (hold room tied high)
     - "m2s_req_ready high at 116 of 116 edges with 72 requests held"
   * - BIRsp ready dropped while the queue is full
     - "full hold queue: BIConflict, BIRsp or RwD not taken"
   * - seven hand mutants of the changed RTL lines (room limit 64 or 62,
       the read bank stuck at 0, a write enable without its bank select in
       either bank, count bit 6 lost, the high bank's read enable inverted)
     - all caught by test=full and test=release; test=workload passes them

A check of the walked region that was added to test=full first was taken out
again: a walker capped at 48 lines already failed the existing WALK_DONE and
epoch-close checks, so the new check never failed on its own.

Not found and not run
---------------------

No RTL fault was found. The four-state bench and gate-level simulation of the
derivative ran later, in signoff_12 and its own checks. Weaknesses of the
bench are in the README: every fixed host measures exactly 1.0, so losing the
two spare entries at 32 ns would go unseen; the release chains alias entries
n and n + 32; the stall check covers only a full queue.
