Burgasa-BISE design review
==========================

The plan was reviewed before any design work by working concrete cases
through it: area and pins against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults that could be shown with a failing case were kept. Every
one of them was fixed in the plan, and the fixes are written into the
*Burgasa-BISE specification* and the *Burgasa-BISE interface*. Severity S
means the design would fail in function or sign-off, M means a wrong figure or
a weaker design, and L means a check that bounds less than it appears to.

Later work that changes the architecture is reviewed the same way, and its
rows are added here.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 4 34 24

   * -
     - failing case
     - sev
     - fix
     - covered by
   * - R1
     - A host's BIConflict to line A matches A's table entry and waits for A
       to retire, while A waits for that host's BIRsp, which the host sends
       only after BIConflictAck. Also, a BIConflict behind 32 held requests
       never enters.
     - S
     - BIConflict has its own channel and credit, is never matched or held,
       and is answered from a queue of its own.
     - message model; test=full (BIConflict under a full hold queue);
       test=review_cases (BIConflict for a line that waits for the host)
   * - R2
     - The snoop-filter read for A goes out before A's entry is written. A
       request to A misses just after it, the home agent adds its host, no
       BISnp reaches that host, and the epoch closes with A owned.
     - S
     - The entry is written before the read, the read waits for earlier
       requests to A between match and ha_req, the snoop filter's answer
       reflects every ha_req accepted before the read, and an empty vector
       frees the entry.
     - pipeline model; test=walk_race (requests at each offset around the
       read)
   * - R3
     - The drain and register ports run on divided clocks that never reach
       the boundary. After reset the divider comes up in either phase and
       the neighbour samples half a drain period off.
     - S
     - clk_mem and clk_reg are forwarded as drain_clk and reg_clk, and both
       ports are timed against them.
     - sign-off timing of drain and reg ports; test=clock_ratio (transfers
       after every reset)
   * - R4
     - With the clock pin at the south end of the west edge and the root at
       the inner corner, trunk alone uses up the 420 ps of clk_mem, and the
       SRAM clocks run about 250 ps ahead of the drain registers.
     - S
     - Clock pins, root mux and divider gates at the middle of the west edge,
       every divided register within about 100 um, drain on the western half
       of the south arm, trunks on M6 and M7, insertion budget in the
       specification.
     - own insertion, skew and crossing-pair report on the routed layout
   * - R5
     - Releases share the single path to ha_req. A miss beside them takes 6
       cycles, or about 35 behind a full queue. If misses win instead,
       releases starve and the table fills.
     - S
     - A release takes a slot by holding m2s_req_ready low for one input
       cycle, and inputs and releases alternate. The latency rule has no
       exception.
     - test=release (latency of misses under release traffic)
   * - R6
     - A divided clock from a register output rises after the core registers
       in simulation, so the drain captures the next read data, and RTL and
       zero-delay netlists disagree with timing analysis.
     - S
     - Each divider is a clock gate on the root clock with an enable counter
       on clk_core, the generated clocks use -edges, the read cycle ends on
       a clk_mem edge, and scan_mode bypasses the division.
     - test=clock_ratio (bursts across both ratios, divider phase after
       reset)
   * - R7
     - The kit's RAM models OR new data into old. Four-state runs read X for
       the first logged line, and two-state runs pass until the log wraps,
       then drain merged data.
     - S
     - Our own model for each of the four macros, behind the wrappers.
     - test=full (the log wraps twice, every drained line checked)
   * - R8
     - A duplicate BIRsp retires an idle entry again, and a stale BIRsp to a
       reused tag clears a host bit of a new line, which retires while that
       host still owns it.
     - S
     - A valid bit per tracker entry, a generation in the BITag, and an
       unexpected BIRsp changes nothing but sets a sticky error.
     - test=birsp_errors; message model (unexpected messages)
   * - R9
     - In shift mode scan_en holds every clock gate open and no clock edge
       is timed through them, so a flow timed on the shift constraints
       repairs no hold behind gates. The func constraints time no scan path.
       Shift fails hold at FF.
     - S
     - The flow times one set with scan_mode at 0 and scan_en free, and
       sign-off keeps separate func and shift constraints.
     - sign-off timing of shift at FF; own scan shift simulation
   * - R10
     - M6 and M8 both run horizontally, so a grid of M5 and M6 straps with
       M8 and M9 pins has no layer between them, and rails and SRAMs are cut
       from the supply pins.
     - S
     - Vertical M7 straps in the core and macro grids, with the rule deck's
       cut pitches.
     - sign-off grid and IR drop; CI check for unconnected supplies
   * - R11
     - With the read pointer in the drain domain, rst_mem_n alone sets it to
       0 while the write pointer stays at 37, and lines 0 to 29 drain again.
     - M
     - All log pointers are in the core domain.
     - test=drain_reset
   * - R12
     - The kit's scan flops have no asynchronous reset, so every flop with one
       would fall off the chains.
     - M
     - Such flops get a scan mux ahead of D. Only synchronizers and divider
       counters stay off, and they are listed.
     - own scan shift simulation, with unscanned flops counted
   * - R13
     - One BISnp per cycle holds only while CT_DEPTH covers the whole loop.
       At 32 entries the host must answer within about 26 cycles, at 16
       within about 10.
     - M
     - The specification gives the loop and the testbench's latencies, and
       the rate is min(1, CT_DEPTH / loop).
     - test=workload (``FIGURE bisnp_per_cycle`` at the chosen CT_DEPTH)
   * - R14
     - The ha, sf and reg pins drawn beside the upper arm get about 50 um of
       edge for about 890 pins.
     - M
     - They are spread along the whole west edge, with ha_rwd beside the
       south arm.
     - own floorplan check of pin sides and density
   * - R15
     - Two RwD transport stages cost about 1,200 flops for a 270 um hop that
       takes about 300 ps.
     - M
     - One register-to-register hop, and a stage only if placed timing asks.
     - placed timing at SS
   * - R16
     - A conflict-table entry costs about 150 cells, not 120, and the hold
       buffers at about 900 SRAM inputs add as many cells as the CT_DEPTH
       range.
     - M
     - Figures corrected.
     - cell counts of first synthesis and placement

The loop in R13 was later counted stage by stage in the specification (20
cycles at the testbench's latencies, so a host may answer within 24 cycles at
32 entries). The difference from the review's estimate does not change the
fix.

Second review
-------------

A second review of the fixed plan worked six more cases through it. Each one
showed a fault in the plan as written, and each was fixed as below. The
fixes are rules of the specification and the interface.

.. list-table::
   :header-rows: 1
   :widths: 4 34 4 34 24

   * -
     - failing case
     - sev
     - fix
     - covered by
   * - 1
     - A host sends BIConflict for a line whose request the home agent is
       still completing. The engine's BIConflictAck reaches the host before
       the completion, and the host takes its request as ordered after the
       snoop.
     - S
     - Each BIConflict sends a fence to the home agent, and the ack leaves
       only after the fence is answered. The home agent answers once the
       completions of every earlier ha_req to the line have reached the link
       layer.
     - test=review_cases (home agent that delays completions)
   * - 2
     - The snoop filter returns an empty vector for a line that has held
       requests. The plan did not say whether the line retires, when its
       entry is freed, or where a later request to it goes.
     - M
     - An empty vector retires the line at once. Held requests are released
       in arrival order, the entry is freed only after all of them are
       accepted on ha_req, and a later request is held behind them.
     - test=review_cases (empty vector, then a new request); test=release
       (requests after the entry must be free)
   * - 3
     - rst_mem_n alone with lines in the drain pipeline. A line read but not
       yet transferred is lost if the read pointer decides, and repeated if
       freeing waits for nothing.
     - S
     - Three core-domain pointers (write, read, commit). Lines are freed
       only by the commit pointer, which follows a transfer record that
       rst_mem_n does not clear, and the read pointer restarts at the commit
       pointer.
     - test=drain_reset (lines in every drain stage, drain_ready low)
   * - 4
     - rst_core_n alone with BISnp outstanding. A late BIRsp after the reset
       matches a tag of the new epoch and retires a line that its host still
       owns.
     - S
     - The link layer drives m2s_birsp_pending. After rst_core_n the engine
       discards BIRsp without error and ignores START until it has seen that
       level low once.
     - test=review_cases (late BIRsp while pending is high)
   * - 5
     - rst_mem_n or rst_reg_n asserted asynchronously clears one domain at
       an arbitrary point of a core transfer, on paths that no timing check
       covers.
     - M
     - Both are synchronized on both edges by two flops on their own clock
       and applied as synchronous resets. Only rst_core_n asserts
       asynchronously.
     - test=reset_min (minimum length, every phase), test=resets,
       test=drain_reset, test=review_cases
   * - 6
     - The plan did not say which RwD are logged, so a writeback to a line
       walked earlier, or not yet walked, in the same epoch could be lost
       from the snapshot.
     - M
     - An RwD is logged when it is MemWr, the epoch is open, LOG_EN is set
       and its address is in the region, whatever the walk's progress.
     - test=review_cases (unwalked and retired lines logged, outside lines
       not)

Bench review
------------

After release 1.0 the testbench was reviewed against the specification's own
verification rules. Each gap below is a check that can fail, run by the
sign-off command on the RTL and on both netlists, and every run also passes in
the four-state simulator (``make bench-4state``), at seeds 1 to 20 as well
(``runs/bench_1_1.rst``). No gap hid a design fault.

.. list-table::
   :header-rows: 1
   :widths: 4 36 36 24

   * -
     - gap
     - outcome
     - covered by
   * - B1
     - The bench hosts answered every BISnp with BIRspI alone, so no
       writeback from a snooped owner, the engine's main case, ever passed
       through the log, and the protocol model's
       host_answers_before_writeback case had no bench run.
     - Hosts that write back in answer to a BISnp: an owner that holds the
       line modified sends MemWr and answers after the home agent has
       completed it, and each such line must leave on ha_rwd and drain with
       its epoch. The host_answers_before_writeback replay lets the BIRspI
       overtake the MemWr, and the MemWr after the close must reach the home
       agent unlogged. No design fault was found.
     - test=workload (hosts that write back in answer to a BISnp);
       test=review_cases (host_answers_before_writeback replay)
   * - B2
     - No run offered a transfer as a reset ends, so a request, RwD,
       BIConflict or BIRsp offered as rst_core_n ends, or a register request
       or drain line around the end of rst_reg_n or rst_mem_n, could be taken
       while its domain is still cleared, or be refused in the first cycle
       after the reset. The interface did not say which edge ends a
       synchronized reset.
     - The interface now gives the edge that ends each reset: the first
       divided clock edge for rst_core_n, the third drain_clk or reg_clk edge
       after the input rises for the others. Ready, valid and reg_ack are
       still low at it, and the next cycle is the first after the reset. The
       monitors check it in every run, and transfers are offered at the end
       edge and in the cycle after it. No design fault was found.
     - test=resets, test=reset_min; monitors in every run
   * - B3
     - No run dropped a register request with rst_reg_n and presented it
       again, and the snoop filter always answered 3 cycles after each read,
       so a walker fault that shows only with reads waiting, answers back to
       back after a long gap or a stalled sf_req went unseen.
     - A request not acknowledged by the edge where the synchronized
       rst_reg_n acts must get no ack, and the same request presented again
       completes (writes read back, CTRL reads 000000C2). The snoop filter
       answers up to 100 cycles late, often back to back, and holds
       sf_req_ready low for 1 to 4 or 21 to 60 cycles, with every line of
       each region checked. No design fault was found.
     - test=registers (dropped requests); test=release (last two epochs and
       the release chains)
   * - B4
     - In the four-state simulator, with the kit's cell models and 10 ps on
       each flop output, the port check 10 ps after rst_core_n falls failed in
       four runs, while the two-state simulator and both netlists passed.
     - The clear reaches the ports through the reset synchronizer's flop, so
       the ports go idle exactly 10 ps after the fall in that simulation, and
       the check raced that change. Neither a design nor a simulator fault.
       The check now comes 40 ps after the fall and still ahead of the next
       rising clk_core edge, which it confirms, so it still shows that the
       ports go idle without a clock edge.
     - test=resets, test=reset_min, test=clock_ratio, test=review_cases;
       ``make bench-4state``
   * - B5
     - A bank enabled outside its reads and writes. With one data bank's chip
       enable held at 1, that bank reads in every idle cycle. No port changes,
       so the bench passed and the sign-off mutant check kept it as a
       survivor.
     - The specification now states that the six banks are enabled together,
       only to write a logged line or to read one for the drain. The SRAM
       models count each bank's enabled edges, and the bench checks the rule
       from them. The mutant is caught (30 of 30).
     - every run; test=drain_reset and test=review_cases (lines read again
       after rst_mem_n)

Speed grade review
------------------

The 1 GHz grade raised the questions below against the specification's
"Speed grades" section. Each row gives the outcome and the run that covers
it. The RTL did not change, so the grade adds no RTL row.

.. list-table::
   :header-rows: 1
   :widths: 4 36 36 24

   * -
     - question
     - outcome
     - covered by
   * - G1
     - Does the outline still hold at 53 % starting utilization when the
       netlist is synthesized at 1 GHz?
     - Synthesis at 1 GHz gives 14,443.4 um2 of cells and macros against
       14,445.1 um2 at 800 MHz, so the outline of release 1.0 stays
       (190.350 x 173.340 um, 32,995 um2, 53.0 %). Pins, notch and pin order
       are unchanged.
     - grade_01 (floorplan report); floorplan check and the die-area goal of
       each configuration in signoff_06
   * - G2
     - The tracker's issue loop (issue_head to issue_count) is a one-cycle
       recurrence that took about 1,144 ps at 800 MHz, more than the 968 ps
       that 1 GHz leaves. A register in it would halve the BISnp rate for
       single-owner lines.
     - No stage and no RTL change. Synthesis at the 1 GHz period maps the
       loop 12 gates deep where it was 20, and the layout's repair puts LVT
       on it. The loop keeps one BISnp per cycle.
     - grade_01 (issue loop +58.0 ps routed, flow timing); setup at SS of
       bise_1ghz in signoff_06; bench_bisnp_per_cycle 1.000 at 1 GHz
   * - G3
     - Times that the documents give in nanoseconds were derived at
       1.25 ns. At 1 GHz the divided clocks' high phase, the generation
       wrap, the drain stall that the log absorbs and the port budgets
       change.
     - The specification states each at both grades, and derives the
       grade's uncertainty, port budgets and macro power from the period.
       The constraints derive the same figures from the clk_core period
       alone.
     - specification, "Speed grades", "Port budgets", "IR drop", "Tracker
       and generation", "Log depth"; sdc check of both configurations
   * - G4
     - A host replies in a fixed time, so at 1 GHz it spans 25 % more cycles
       of the conflict-table loop. Does CT_DEPTH 32 still cover it?
     - CT_DEPTH 32 keeps one BISnp per cycle while the host answers within
       18 cycles under traffic: 22.5 ns at 800 MHz, 18 ns at 1 GHz. The loop
       was first counted as 16 + H, and counted again from the RTL it is
       14 + H at the testbench's snoop filter. A 16 ns host keeps the full
       rate at 1 GHz with two entries to spare, and a 20 ns host lowers it
       to 32/34.
     - specification, "Conflict-table depth"; test=full (hosts of 16 ns and
       20 ns at each grade)

Hold and area recovery review
-----------------------------

Release 2.0 carried 11,476 hold buffers and 162 shift-mode delay cells on
the one layout of both grades. The recovery plan was checked against the
budgets and against mode and corner changes before the first run; the rows
below give each finding, what the layout does about it, and the run that
covers it. Neither the RTL nor the outline, pins or margins changed.

.. list-table::
   :header-rows: 1
   :widths: 4 36 36 24

   * -
     - finding
     - outcome
     - covered by
   * - H1
     - Clock scheduling (macro clock pins earlier than their launch
       registers) buys hold at FF, but its limits are stated at SS, and the
       tree's FF insertion is about 0.61 of its SS insertion: 50 ps earlier at
       FF is about 82 ps at SS, which would put the bank-to-drain crossing
       pairs near 102 ps and clk_core skew over 80 ps.
     - One delay cell per short SRAM input is the baseline, and no clock
       offset is scheduled: the macro clock pins keep their buffers on the
       register tree. With the hold-cell target met, scheduling could only
       shrink those cells, against about 32 to 36 ps at FF before any
       reserve.
     - clock reports at SS and FF of both grades (skew within clk_core,
       crossing pairs) and hold at FF in both modes, signoff_07
   * - H2
     - Later launch registers are no lever: clk_core insertion has about
       21 ps of room at SS (13 at FF), less than one clock buffer, and the
       registers' own D inputs, fed from other flops, would then miss hold.
     - Not used; the tree is unchanged.
     - hold cells by class before and after (hold_01, signoff_07)
   * - H3
     - The need at an SRAM input is the SRAM's 50 ps hold plus 10 ps
       uncertainty, the 10 ps flow margin and clock OCV, less the launching
       flop's clock-to-Q at FF; a cell sized to 50 to 60 ps would cost about
       140 ps of setup at SS for nothing.
     - Measured before repair: 706 of the 894 driven pins short, by 26.4 ps
       at the median and 44.6 ps at most, with clock-to-Q of 26 to 57 ps.
       Each short pin gets the smallest of HB1xp67 to HB4xp67 that covers
       its need within the setup room at SS, sized again on the timing with
       it in place (flow/hold_delay.tcl).
     - hold_01 (need by class); hold_02; setup at SS at 1 GHz, signoff_07
   * - H4
     - The SRAM class is 894 driven pins, not about 1,600: the register
       files' write masks are tied high. So it falls to about 900 cells at
       best and the target rests on the scan class.
     - 818 cells at SRAM inputs (2,047 before), 673 of them delay cells, and
       the rest buffers that later repairs added where a pin's need grew.
     - hold cell count by class, signoff_07
   * - H5
     - A scan hop within one leaf passes by a few ps over the margin; one
       between leaves misses by its skew plus clock OCV, less that. So the
       order of the chain decides, not delay.
     - Measured: 3,672 of the 3,673 short hops crossed leaves. The chains
       are ordered again by leaf once the tree stands (flow/scan_order.tcl),
       each keeping its flops, its tree and its length: hops across leaves
       fall from 6,932 to 665, and a hop that still misses gets one delay
       cell sized to its need (HB1xp67 only where 16 ps cover it). Scan hold
       cells fall from 5,247 to 433.
     - scan shift check through every chain, hold at FF in the shift mode
       and hold cell count by class, signoff_07

Spare cells and base-layer review
---------------------------------

Release 2.2 is the base-layer release: spare groups and a metal revision
field go into the layout of both grades, and the last four bench items are
closed first. The plan was checked before the first run for faults in normal
operation, at resets and mode changes and against the budgets. Its budget
held: about 18,800 um2 of rows at a 20 um reach need at least 47 groups of
2 to 3 um2, 1.0 to 1.6 % of cell area, and about 94 spare flops add under
1 % of the clock sinks and 60 to 100 hold cells. The rows below give each
finding, what the layout and the bench do about it, and the run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 36 24

   * -
     - finding
     - outcome
     - covered by
   * - E1
     - A metal fix in drain control that uses a clk_mem spare as a state bit
       must clear on rst_core_n. The divider gates stay closed during reset,
       so a clear built from spare gates never acts, and a spare flop
       without a reset pin could hold a bit such as drain_valid high through
       the reset.
     - Every group also carries the design's flop with an asynchronous reset
       and set (DFFASRHQNx1) with the scan mux that scan insertion builds
       for it, its reset and set tied high. A metal fix moves its RESETN to
       the domain's reset net.
     - structure and equiv on the routed layout, scan shift through the 16
       chains that hold the spare flops, signoff_08
   * - E2
     - A spare flop hung on its nearest leaf can sit behind a functional
       clock gate (the register groups on the east edge are gated), so it
       would clock only while that enable is high, and shift would still
       pass because scan_en opens every gate.
     - Spare clock pins are joined to the ungated net of their domain (the
       root mux output, or the output of the clk_mem or clk_reg divider
       gate) before the tree is built, so the tree builder balances them.
       The spare map lists each spare flop's tree cells and is not written
       if one passes a clock gate other than its divider.
     - clock reports at SS and FF with the spare flops counted, spare map
       (views/bise_spares.csv), signoff_08
   * - E3
     - The rate item had no pass criterion. Calling any rate under one a
       fault would force CT_DEPTH 33 or more, a new outline and a thirteenth
       bench run; measuring it in the workload run would overwrite the
       figure that the rate goal reads.
     - The specification states the rate as min(1, CT_DEPTH / (11 + S + H))
       with S and H the snoop filter's and the host's cycles, and a
       tolerance of 0.01; only a rate further below is a fault. test=full
       measures hosts of a fixed 16 ns and 20 ns at the run's own period
       under figure names of its own. The loop was counted again from the
       RTL: it is 14 + H at the bench's snoop filter, not 16 + H, so a 16 ns
       host keeps the full rate at 1 GHz, and a 20 ns host gives 0.942
       against 0.941.
     - test=full at both grades, bench_2_2, signoff_08
   * - E4
     - The group named a 2:1 mux, which the kit lacks, and its xp sizes are
       under the layout's don't-use, so their pin access was never shown.
     - x1 sizes only, the cells that the flow already places and routes; a
       mux is an AO22 with one of the inverters, and each group has two.
     - spare insertion at placement (spares_01), router markers only at the
       notch, signoff_08
   * - E5
     - A group among the drain's south-edge port buffers takes clk_mem from
       the logic around it but lies about 115 um from the divider gates, so
       the floorplan check's divided-clock reach of 110 um would fail.
     - A group carries clk_mem or clk_reg flops only within 100 um of that
       divider gate and where that clock has at least a quarter of the
       registers within its reach; every other group carries clk_core flops.
       The specification's group map shows the split.
     - floorplan check in CI and on the routed layout (divided-clock reach)
   * - E6
     - After a first metal revision the ID register reads 0x0B15_E002, and
       software that matches the whole word would reject the part.
     - The interface describes bits 31:4 as the block identifier, which
       software matches, and bits 3:0 as METAL_REV, 1 in the base layers.
     - test=registers reads and checks both fields

Metal revision 2 review
-----------------------

Metal revision 2 is a metal-only ECO on the base layers of release 2.2 that
makes the ECC counts stop at 0xFFFF, poisons lines whose data or metadata
can't be trusted and sets METAL_REV to 2. The plan was checked before the
first script for its timing through spare cells, for the wires that an
incremental route would move, for the mask list and for the poison rule
itself.

.. list-table::
   :header-rows: 1
   :widths: 4 36 36 24

   * -
     - finding
     - outcome
     - covered by
   * - M1
     - The saturation enable runs from a count register behind its clock
       gate into that gate's enable. Built as a 16-input AND of x1 spares
       spread over four to eight groups, with 30 to 50 um between levels, it
       comes to about 0.95 ns at SS against the 1 GHz cycle, and no cell can
       be resized.
     - The path is budgeted from the spare map before any spare is chosen,
       and nets that the netlist has are used first. The incrementer's
       inverted carry into bit 15 gives "all ones" with one NOR2, so the
       enable takes two NOR2 gates a count. At SS and 1 GHz the carry is at
       996.2 ps and the enable is required at 1,191.9 ps, so the detection
       is not registered and needs no spacing assertion.
     - setup at SS in both grades on the revision 2 layout, equivalence of
       the revision's netlist with the patched RTL, metal_01, release_2_3
   * - M2
     - The tie pairs lie within about 30 um of the root clock mux, the
       divider gates and the M6/M7 trunks. An incremental route moves
       neighbouring wires and clock trunks whatever their wire type, so
       untouched paths, clk_core insertion, the crossing pairs and hold at FF
       could shift, and no bound on rerouted nets could hold.
     - The changed nets are routed in a scratch session from the patched
       DEF with every other net held as special wiring, and only their wires
       are spliced into the patched DEF. The configurations hold
       nets_rerouted to the changed-net count.
     - [frozen] nets_rerouted and the clock report on the revision 2 layout,
       release_2_3
   * - M3
     - Moving METAL_REV bit 0 from its TIEHI to its TIELO removes a V1 via
       on one M1 pin and adds one on the other, each with its own M1
       enclosure, so a mask check that failed on any change below the
       routing metals would fail on every metal revision.
     - The mask list fails on any change below M1 (wells, implants, fin,
       active, gate, gate cut, SDT, LISD, LIG, V0) and on M1 away from an
       added or removed V1 via, and reports every changed layer from M1 and
       V1 up.
     - changed-mask list in make handoff, seen to fail on bad inputs
   * - M4
     - A poisoned MemWr is logged and its stored poison bit, which the
       metadata parity covers, flips. With poison as the received bit OR
       uncorrectable, the line leaves with drain_poison 0, drain_meta_error
       1 and clean data, and a front end that stores poison with the line
       stores the host's poisoned data as good.
     - drain_poison is the logged poison OR uncorrectable OR metadata parity
       error, and the bench expects poison on a metadata-error line.
     - revision 2 bench runs with a stored poison bit flipped and with a
       double-bit error, bench_2_3

Derivative bise_long_reach review
---------------------------------

bise_long_reach is a second part with CT_DEPTH 48 and a 64-entry hold queue,
for hosts that answer within 32 ns, on new base layers with an outline and
views of its own. Its plan was checked before the first run for faults in
ordinary operation, at limits, errors and mode changes, and against the
budgets. The recomputed figures held:

- a 32 ns host at 1 GHz makes a loop of 11 + 3 + 32 = 46 cycles, within 48
  entries;
- the hold-cell bar scales to 2,750 x 14,947 / 13,328 = 3,084 at the planned
  register count (3,157 at the 15,302 registers of the first synthesis);
- with the notch held at its size the die comes to about 206 um wide and
  35,700 um2, under the 38,000 um2 goal;
- clk_core insertion grows by about 8 ps over the base's 331.1 ps.

Each finding below was checked against the released RTL, bench, patches and
flow scripts, and the plan was fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 4 34 24

   * -
     - failing case
     - sev
     - fix
     - covered by
   * - D1
     - The released bench keeps its fixed sizes when CT_DEPTH is 48.
       test=full walks its 40-line region and waits for CT_DEPTH entries, so
       it stops at cycle 3,000 before the fixed-time hosts run. test=release
       offers 32 requests and waits for 64 held ones until its watchdog. No
       run has a 32 ns host, so neither figure of the two locked rate goals
       is ever printed.
     - S
     - The derivative's bench patch takes every fill and count from
       CT_DEPTH and the hold-queue depth. test=full walks at least
       CT_DEPTH + 8 lines and fills the table, test=release fills the
       64-entry queue, and test=full gains a host of a fixed 32 ns.
     - the derivative's twelve runs at both grades; goals
       bench_host20ns_bisnp_per_cycle and bench_host32ns_bisnp_per_cycle;
       mutants
   * - D2
     - Built on revision 2's patches, the derivative would read METAL_REV 2.
       Making the part identifier or METAL_REV a parameter of the released
       register block changes the lines that revision 2's patch replaces,
       so that patch no longer applies without fuzz. The bench's fixed ID
       then fails every run of the derivative.
     - S
     - The derivative's own RTL patch, applied after revision 2's, sets the
       part identifier 0x0B15_E48 and METAL_REV 1, and its bench patch
       expects 0x0B15_E481. rtl/ and revision 2's patches stay as they are.
     - ID check of every run (test=registers and the model); the ID table
       of *Burgasa-BISE interface*, "Metal revisions"
   * - D3
     - A wrapper top adds a level to every instance name (u_bise.u_clkrst
       and so on). The clock definitions on the divider gates, the scan
       exclusion of the clock and reset logic, the drain placement and our
       own scripts then match nothing, clk_mem and clk_reg are never
       defined, and CI stops on a constraint that matches nothing.
     - S
     - No wrapper. The derivative's RTL patch renames the top module to
       bise_long_reach, so every instance name stays that of the base.
     - CI's flow through global placement (unmatched constraints); sign-off
       sdc and constrained checks of both configurations
   * - D4
     - Parametric edits of rtl/ and tb/ fail the lock in every
       configuration from the first landing. A generate block around the
       hold queue's pair renames its instances (g_bank[0].u_address), so
       the base's routed DEF changes although its logic does not.
     - S
     - rtl/ and tb/ stay as released. The derivative is a copy in the build
       folder with revision 2's patches and then its own applied without
       fuzz, so the base cannot change.
     - lock check; the base's routed DEF equal to release_2_3's; revision 2
       rebuilt with the same 28 nets and masks
   * - D5
     - The floorplan stacks the fakeregfile_32x46 in one column. With four
       of them the lowest lands at x 82.5 to 88.6 um, y 99.4 um, inside
       bank D0 and the RwD rows above the banks.
     - M
     - Two columns of two in the upper arm, and the upper-arm check of the
       outline's step 5 made with them, which may widen the die by up to
       about 8 um.
     - floorplan check in CI (legal macros, keep-outs); the derivative's
       outline in the specification, "Derivative bise_long_reach"
   * - D6
     - The base's worst IR point is already at the hold queue, 1.44 %
       (10.1 of 14 mV) at 1 GHz. Two more register files raise the upper
       arm's macro power from 5.6 to 9.4 mW, which on the same straps
       scales to about 12.5 to 16.8 mV.
     - M
     - The register-file grid is extended over the new columns, and static
       IR drop is checked at the floorplan with the 1 GHz macro power before
       placement.
     - IR check at the floorplan; sign-off IR drop on the derivative at both
       grades

bise_long_reach power recovery review
-------------------------------------

The power recovery gives each of the derivative's 16 macro clock pins a
clock gate of its own, brings its workload power at each grade to at most
the base part's and defines an idle power figure. Its plan was checked
before the first run for faults in ordinary operation, at limits, errors
and mode changes, and against the budgets, with the flow's tree stage, the
RTL and the kit's Liberty. The recomputed figures held:

- the hold queue's eight clock pins draw 2 x 1.345 pJ a cycle each, 17.2 mW
  at 800 MHz and 21.5 mW at 1 GHz, against the 13.03 and 16.23 mW to be
  cut;
- a workload that holds requests in 3 to 4 % of its cycles leaves under
  0.5 mW of that once gated;
- the enables that the gate's latch samples while the clock is low match
  ce_in, wen_in and ren_in, and the hold queue's write enable comes from
  the registered hold decision, not the match stage's decision path.

Each finding below was fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 4 34 24

   * -
     - failing case
     - sev
     - fix
     - covered by
   * - P1
     - An ICGx2 in series with a macro clock pin (25 fF) adds 86 to 89 ps
       at SS. The macro pins sit at 305 to 336 ps, so they land near 391 ps
       against the 350 ps limit. Each of the 1,010 SRAM inputs then needs
       about 41 ps more hold at FF, about 800 more hold cells against 526
       of room.
     - S
     - The gate takes the place of the macro's own clock buffer, where that
       buffer stands, and is sized up to ICGx5. Gated macros hang on the
       input of their branch buffer. The clock report compares each macro
       pin's arrival at SS and FF with release 3.0's, to within 5 ps.
     - clock report per macro pin at SS and FF against release_3_0, power_01;
       clk_core insertion, hold at FF and hold cells, signoff_13 and
       release_3_1
   * - P2
     - The tree stage takes the macro clock pins off and walks back through
       buffers to their source. With a gate in front it finds the gate, and
       the leaf search stops with "no leaf net behind" it. Bypassed, it
       would hang both pins of a register file on one ungated buffer and
       drop the gates from the layout.
     - S
     - The derivative's tree stage keeps each gate-to-pin net and hangs the
       gate's clock input where the macro buffer hung. The base's tree
       stage is unchanged.
     - the derivative's tree stage, power_01; gating check on the final
       netlists, gating_01; the base's routed DEF equal to release_2_3's,
       release_3_1
   * - P3
     - A coarse tracker enable registered from "any entry valid or the
       walker running" is low when the answer of a one-line region arrives
       after every earlier line has retired and the line allocates and
       issues. Both register-file edges are dropped, and the BISnp carries
       the previous epoch's address.
     - M
     - The tracker uses its fine enables, alloc_valid and issue_now. Where
       a coarse enable is needed it is epoch_open, which is high over every
       allocation and issue of an epoch and low in idle.
     - test=walk_race (one-line epochs) on the gated RTL and netlists,
       signoff_13; gating check that each gate enable covers its port's
       enable, with a coarse enable that misses an access, gating_01
   * - P4
     - A check that each pin's edges match the port's enable fails on a
       correct coarse-gated pin, which has edges in epoch cycles with no
       access. Loosened, it no longer tells a gate forced open.
     - M
     - Each pin is checked against its own gate's enable, each gate enable
       against its port's enable (high whenever the port's is), and idle
       must give no edge. The check must fail with a gate forced open, one
       forced closed and a coarse enable that misses an access.
     - gating check on the RTL and the netlists with its three bad inputs,
       gating_01
   * - P5
     - Idle power below release 3.0's in every group can't hold, since the
       register group keeps its registers and the combinational group gains
       the gates.
     - M
     - The idle total and the macro and clock-network groups must fall, and
       the other groups are reported with their change.
     - idle power by group at both grades on the release 3.0 layout,
       idle_01, and on the gated layout, power_01 and release_3_1

Revision 3 of bise review
-------------------------

Revision 3 steps every layer of the base part. It carries revision 2's
behaviour in its RTL, gates its 12 macro clock pins by access and has a full
set of spares again, on the base's outline and pins. Its plan was checked
before the first run for faults in ordinary operation, at limits, errors and
mode changes, and against the budgets, with the records that it cites. The
recomputed figures held:

- 54.9 / 68.4 mW of workload power, from the derivative's measured enable
  rates on the base's 12 clock pins, against the plan's 55 / 68 mW;
- about 7.5 / 9.1 mW of idle power;
- clk_core insertion with the derivative's tree arrangement;
- the enables, which all come from registers.

Each finding below was fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 4 34 24

   * -
     - failing case
     - sev
     - fix
     - covered by
   * - S1
     - Release 2.2's layout keeps 54 hold cells of room (2,696 of 2,750),
       and that count rests on the tree its spares gave (3,017 without
       spares, 2,682 to 2,990 over eight tree variants). The derivative's
       gated layouts needed 455 and then 286 more than its ungated one,
       mostly at input ports, which on the base comes to about 2,982, over
       the bar. A list gate on about 550 flops would save about 0.77 /
       0.96 mW, under the 1 mW bar, and add hold paths between gated and
       ungated registers.
     - S
     - The hold cells are budgeted by endpoint class from release 2.2's
       split (929 SRAM, 471 scan, 862 input port, 419 register, 15 other),
       each class with a lever and a reserve, and counted by class at the
       tree stage before routing. The list gate is measured first and left
       out unless it clears 1 mW, and its hold cells count against the
       budget.
     - hold cells by class at the tree stage and on the routed layout
       (``make rev3-hold-report``), rev3_01 and signoff_14; the list-gate
       decision, listgate_01; idle power by group
   * - S2
     - Release 2.2's layers still have 1,199 free spares. Their next metal
       fix would raise METAL_REV from 2 to 3 and read 0x0B15_E003, the value
       planned for revision 3's new layers, so two dies with different
       layers, spare maps and fixes would read one ID.
     - M
     - ID bits 3:0 hold the part's revision, from one table per part in the
       interface document, and each value is used once across all base
       layers of the part. Revision 3 takes 3, and the next fix of release
       2.2's layers takes 4.
     - the register test of every bench run (ID by revision); the revision
       table of *Burgasa-BISE interface*, "Metal revisions"
   * - S3
     - CI took 18.3 minutes at release 3.1, and revision 3's function
       checks, flow through placement, equivalence and early sign-off add
       about 7, about 25 against the aim of 20. make signoff took 166
       minutes with six configurations and would come near 225 with eight.
     - M
     - The parts' chains run side by side in CI and in make signoff, and
       the measured times are recorded. If CI still takes more than about
       20 minutes, the released parts keep lock, design and bench in CI and
       their flow through placement moves to make signoff.
     - CI time on a clean clone; the release run's time, release_4_0
   * - S4
     - Idle power is the project's own figure, not a figure of the sign-off
       run, so a goal on it in a sign-off configuration bounds nothing. The
       derivative's idle script bounds only against release 3.0's table and
       takes no absolute total.
     - L
     - power_mw stays a goal in revision 3's configurations. The idle
       bounds (below release 2.3's in total and in the macro and
       clock-network groups, and a total of at most 8.40 / 10.13 mW) live
       in the idle script that make signoff runs.
     - the idle power check on revision 3's final netlist at both grades in
       make signoff (``make rev3-idle-power``), seen to fail on a bad input,
       idle_03
