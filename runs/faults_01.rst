faults_01: five faults of the shared RTL, their mends in revision 4 and bise_long_reach revision 2
==================================================================================================

Five faults sit in the RTL that every part and revision shares, so bise
revisions 1 to 3 and bise_long_reach revision 1 have all of them. They are
mended at their cause in ``parts/rev4/rtl.patch`` and
``parts/long_reach_rev2/rtl.patch``, which make applies after each part's
released patches, and each new bench patch adds a test for each of the first
four. The fifth can't show in a zero-delay run, so a structural check of our
own stands in for it.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
   * - CTRL reads 0x0000_00C2 after reset, and every BISnp carries 4'hC,
       which CXL reserves
     - bise_regs resets cfg_snp_opcode to 4'hC in both reset branches
     - 4'h2 (BISnpInv) in both; the documents and the bench package with it
   * - a retired line that keeps being requested keeps its entry, its
       requests held and the next epoch's walk stopped
     - every request that hits a releasing entry joins its list, releases
       take every second slot, so a stream at half the link's rate refills
       the list as fast as it drains; the walker held the first line of an
       epoch until the whole table was empty
     - a request that hits a retired line's entry closes the input
       (m2s_req_ready low) until that entry is freed; the walker compares its
       next line with every entry and waits only for an entry that holds it
   * - rst_reg_n held across the end of rst_core_n: the register domain runs
       for two clk_reg cycles, and a START taken then opens an epoch that a
       second presentation opens again
     - the domain synchronizers are set to "released" by the core reset, so
       a reset that is still low needs two of its own edges to act
     - each pin is also synchronized on clk_root, and a bypass flop keeps a
       domain out of reset at the core's end only if its pin was seen
       released; the synchronizers now reset to "in reset"
   * - a register request replaced during rst_reg_n is performed at the end
       edge
     - the request flop samples the pin in every cycle, also in reset
     - the request flop takes reg_req only while the domain is out of reset
   * - rst_core_n falling reaches the divider gate enables asynchronously
     - mem_enable and reg_enable AND in core_rst_n, whose synchronizer stage
       is set asynchronously, and the counters are set and cleared by it
     - the core reset synchronizer has a third stage, and a gate reset flop
       on clk_root samples its second, so the gate reset asserts at an edge
       and releases with core_rst_n; the counters reset synchronously on it

The walker's compare is the one mend of any size: synthesis gives 47,146
cells for revision 4 (revision 3: 44,288) and 57,487 for bise_long_reach
revision 2.

Tests before and after
----------------------

Each new test ran in the four-state simulator on the sources before the
mend (revision 3's and bise_long_reach revision 1's RTL, with the new bench
patch) and after it. The lines below are the first error of each run
before the mend:

.. code-block:: text

   opcode_reset       ERROR CTRL reads 000000c2 after the power-on reset, expected 00000022
   hot_line           ERROR hot line: no sf_req in the 401 cycles after the START of edge 315
                      acknowledged at 331, with requests to the retired line 00f797699000 still arriving
   reg_reset_window   ERROR EPOCH reads 2 after one START write held across rst_core_n inside rst_reg_n,
                      expected 1
   reg_reset_replace  ERROR REGION_LINES read presented at the end of rst_reg_n in place of a write of
                      00000055 returns 00000055, expected 00000000

Both parts failed the same way. To see that each failed for its own fault,
the runs were repeated before the mend with the bench's ID and opcode
constants put back to the old values: the twelve runs and opcode_reset then
passed, and the other three failed with the same lines. After the mend all
sixteen runs passed on both parts, in the four-state simulator and in
Verilator.

Four scratch copies of the mended RTL, each with one half of a mend undone,
were each caught: the walker half (a new epoch behind draining releases),
the conflict-table half (cases a and b and the hot lines of the
derivative), the request flop (reg_reset_replace), and the opcode in one
reset branch only (opcode_reset).

Nothing in the drain domain shows the third fault, because the log is
empty after rst_core_n. reg_reset_window holds rst_mem_n across the end of
rst_core_n as well and times the first drained line, which passes before
and after the mend, so it guards the mend without showing the fault.

Surviving mutants
-----------------

The first record run of bise_long_reach revision 2 passed its mutant check
with two survivors among the 30 mutants of the whole design:

.. code-block:: text

   survivor 1 (all): bise_conflict_table.sv:76: u_bi.u_conflict_table.entry_valid[43] stuck at 1 in
     'entry_valid[e] & (entry_addr[e] == insert_addr)', in the logic of u_bi.u_conflict_table.insert_match
   survivor 26 (all): bise_conflict_table.sv:87: u_bi.u_conflict_table.walker_retire_index[0] stuck at 0
     in 'walker_retire_index == INDEX_WIDTH'(e)', in the logic of u_bi.u_conflict_table.retire_now

Two tests went into both bench patches, chained onto the release run.
region_reuse walks a region that fills the table with line e in entry e,
lets every entry be freed and walks the same region again, so a stale entry
taken for a valid one stops the walk. empty_retire gives lines 1 and 2 of
every four no owner, holds a request on each line, and checks that each
held request leaves after its own line retires and within 32 cycles. With
the first mutant made by hand in Verilator, region_reuse failed at every
entry index (32 of 32, 48 of 48) where the release run had passed. The
second mutant, made by hand, already failed the release run, so the form
in which sign-off drew it was not reproduced; empty_retire fails on it too.
In the four-state simulator the first mutant fails for another reason (a
never-written entry address is unknown and stops the first walk).

Divider gate enables
--------------------

``make gate-enables`` walks the fan-in of both divider gate enables back
through logic and through the registers' asynchronous set and clear pins.
On the synthesized netlists:

.. code-block:: text

   revision 3:
   u_clkrst.u_mem_gate.u_cell/ENA: FAIL, 3 registers, input ports: rst_core_n scan_mode
   u_clkrst.u_reg_gate.u_cell/ENA: FAIL, 4 registers, input ports: rst_core_n scan_mode
   GATE ENABLES FAIL
   revision 4:
   u_clkrst.u_mem_gate.u_cell/ENA: pass, 3 registers, no input port
   u_clkrst.u_reg_gate.u_cell/ENA: pass, 4 registers, no input port
   GATE ENABLES PASS

The timer alone does not see the path, since its fan-in stops at a
register's output, also through the set pin.

The first mend took the gate reset from the synchronizer's first stage,
which kept the two-flop synchronizer and its release edge. Sign-off's
crossings check failed it in the first record run of bise_long_reach
revision 2:

.. code-block:: text

   FAIL  crossings    4 of 5 items passed, 704 s
         fail reset/rst_core_n: rst_core_n to u_clkrst.u_core_reset_sync.u_stage0: stage 1 of 2
         (u_clkrst.u_core_reset_sync.u_stage0) must feed one flip-flop of its own clock and nothing
         else, and feeds u_clkrst.gate_rst_n, u_clkrst.u_core_reset_sync.u_stage1

Two registers that sample one metastable first stage can resolve apart, so
the gates could start one edge from the core. Taking the gate reset from the
core reset itself would start the divided clocks one edge after the core
leaves reset, and the interface's end edge (the first divided edge, after
which every port takes what it is offered) would then find the core's ready
outputs already high (reasoned from the RTL, not run). The synchronizer got a
third stage instead, with the
gate reset on its second, so the core and the dividers keep their relation
and the release takes one core edge more from the pin. The check was not run on a
netlist with delays, and no simulation with the reset falling inside the
latch window was made.

Left open
---------

- The bench has no run that shows the drain domain's reset window.
- hot_line passes a design that frees the entry anywhere up to 200 cycles
  after the close, and its first-read bound counts from the START's first
  sample plus 4 cycles.
- reg_reset_window tries one core-reset length (2 to 4 cycles) and one hold
  (20 to 40 cycles) per seed, and checks the window only through EPOCH.
- The check that m2s_req_ready is never low two cycles running skips the
  cycles after a request to a retired line until its entry is freed, and
  the release run needs 10 judged cycles where it needed 20.
- The hot-line case of the derivative was not seen to hold a request for
  412 cycles: before the mend the longest retire-to-free time was 250
  cycles (316 in the derivative) against the test's bound of 128 (192).
