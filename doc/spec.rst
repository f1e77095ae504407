Burgasa-BISE specification
==========================

Burgasa-BISE is the back-invalidate snapshot engine of our CXL memory
expander. It freezes a region of device memory so that its lines can be
migrated while the hosts keep running. The chip has two engines, one for each
CXL port.

For each epoch the engine walks the region line by line. It reads each line's
owners from the device snoop filter, sends an S2M BISnp to every owner and
tracks the answers. While a line is under back-invalidate, new M2S Req to it
are held and leave only after every owner has answered. Dirty writebacks (M2S
RwD) pass on to the home agent, and those that fall in the region are also
logged with SEC-DED into a 256-line staging log. The log drains to the DRAM
controller front end. The ports and registers are specified in the document
*Burgasa-BISE interface*, and this document does not repeat its rules.

The block is one flat level. Its top module is ``bise``, built in ASAP7 with
about 52,000 placed cells and nine SRAM macros, and binned at two speed
grades, 800 MHz and 1 GHz. Its one sizing parameter is ``CT_DEPTH``, the
number of conflict-table entries (32 planned, 16 to 48 allowed). A derivative
part, ``bise_long_reach``, is built from the same sources with CT_DEPTH 48
and a 64-entry hold queue (see "Derivative bise_long_reach"). Revision 3
of ``bise`` is a new set of base layers for the base part on its outline and
pins (see "Revision 3 of bise").

Targets
-------

The block is one part, signed off at two speeds from the same layout (see
"Speed grades"). The clocks differ between the grades, and with them the
setup uncertainty, the port budgets and the macro power, which are shares of
the period or scale with it. Every other target holds at both grades.

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - clocks
     - clk_core 800 MHz or 1 GHz by grade, clk_mem clk_core / 2 (400 or
       500 MHz), clk_reg clk_core / 4 (200 or 250 MHz), clk_scan 100 MHz in
       shift mode only
   * - corners
     - setup at SS 0.63 V 100 C, hold at SS and FF, 5% OCV on cells and nets,
       10% on the SRAM macros
   * - uncertainty
     - setup 3.2% of each period, hold 10 ps
   * - clock insertion delay
     - at most 350 ps on clk_core, 420 ps on clk_mem and clk_reg, from the
       clk_core port at SS
   * - clock skew
     - at most 80 ps within each clock and between every core and divided
       register pair that exchanges data
   * - request latency
     - a request that misses the conflict table is presented on ha_req in
       the fourth core cycle after its transfer
   * - throughput
     - one BISnp per core cycle, one logged writeback every two core cycles,
       one drained line per clk_mem cycle
   * - cells
     - about 52,000 placed before the clock tree, taps not counted (first
       estimate 50,000), SLVT at most 28% of cells
   * - floorplan
     - L-shaped outline, 53% starting utilization, signals on M1 to M7
   * - static IR drop
     - at most 2% per rail, with the macro power of each grade given under
       "IR drop"
   * - spare cells
     - every placed register and logic cell within 20 um (Manhattan) of a
       spare group, about 1 to 2% of cell area (see "Spare cells and metal
       revision")
   * - metal revision 2
     - every target above at both grades on the revised layout, with no cell
       added, removed, moved or resized, no wire moved but those of the
       changed nets, the clock tree and the hold cells of the base layout,
       and no mask changed below M1 (see "Metal revision 2")
   * - bise_long_reach
     - every target of the base layout above, at both grades on its own
       layout, with these changes: cells at most 120,000 (about 60,000
       placed before the clock tree), at most 3,157 cells for hold, die
       area at most 38,000 um2 (outline 207.630 x 173.340 um, 35,990.6 um2), and
       one BISnp per cycle with a host of a fixed 20 ns and at least 0.99
       with one of 32 ns (see "Derivative bise_long_reach")
   * - bise_long_reach power
     - at each grade, sign-off's workload power at most the base part's, no
       macro clock edge in an idle engine, and idle power below release
       3.0's in total and in the macro and clock-network groups (see "Macro
       clock gating and power")
   * - revision 3 of bise
     - every target of the base layout above, at both grades on its own
       base layers, on the base's outline (190.350 x 173.340 um) and pins,
       with a hand-off LEF whose size and pins equal the base's, at most
       2,750 cells for hold and hold slack at FF of at least +7.2 ps (see
       "Revision 3 of bise")
   * - revision 3 power
     - sign-off's workload power at most 58.53 mW at 800 MHz and 72.79 mW at
       1 GHz, no macro clock edge in an idle engine, idle power below release
       2.3's in total and in the macro and clock-network groups, and an idle
       total of at most 8.40 mW at 800 MHz and 10.13 mW at 1 GHz
   * - revision 4 of bise and revision 2 of bise_long_reach
     - every target of revision 3 and of bise_long_reach above, each on a new
       layout on its part's outline and pins, with the mends of "Revision 4
       of bise and revision 2 of bise_long_reach"

The port budgets are in the section on sizes and margins below.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
     - storage
   * - back-invalidate core
     - ``bise_bi``
     - skid stages of every clk_core channel, request pipeline, releases
     - flops
   * - conflict table
     - ``bise_conflict_table``
     - CT_DEPTH line addresses under back-invalidate, matched by every M2S
       Req in one cycle
     - flops, one clock gate per entry
   * - hold queue
     - ``bise_hold_queue``
     - 32 held M2S Req
     - two fakeregfile_32x46, links in flops
   * - walker
     - ``bise_walker``
     - steps through the region, enters lines in the table, reads the snoop
       filter, sends BISnp
     - flops
   * - tracker
     - ``bise_tracker``
     - 64 pending lines, host vectors, retire and epoch close
     - fakeregfile_64x64 (addresses), flops (valid, vector, generation)
   * - BIConflict responder
     - ``bise_bic``
     - fences to the home agent and BIConflictAck on s2m_ndr
     - 8-entry queue in flops
   * - log
     - ``bise_log``
     - RwD pass-through, logging decision, SEC-DED (72,64) encode, log
       pointers
     - four fakeram_256x128 (data), two fakeram_256x64 (check bits,
       metadata)
   * - drain
     - ``bise_drain``
     - bank read register, SEC-DED decode and correction, parity check,
       drain port
     - flops on clk_mem
   * - registers
     - ``bise_regs``
     - register port and map, sticky status, ECC injection, epoch start
     - flops on clk_reg, counters on clk_core
   * - clocks and resets
     - ``bise_clkrst``
     - root clock mux, divider gates, forwarded clocks, reset synchronizers
     - kit cells behind wrappers

Every macro sits inside a wrapper of our own (``bise_ram_256x128``,
``bise_ram_256x64``, ``bise_regfile_32x46``, ``bise_regfile_64x64``), and so do
the clock gates, the root mux and the synchronizers. We write our own
simulation model for each of the four macros. The kit's RAM models OR new
data into old, and its register-file models have the wrong ports, so neither
can be used for simulation.

Request path
~~~~~~~~~~~~

A request transferred on m2s_req at edge n moves through four registers:

.. list-table::
   :header-rows: 1

   * - register loaded at
     - stage
     - work in the cycle before it
   * - n
     - notch input
     - transfer from the link layer
   * - n+1
     - decision
     - match against every valid entry, hold or forward
   * - n+2
     - transport
     - about 100 um from the notch to the west edge
   * - n+3
     - ha_req output
     - merge with releases and the back-pressure queue

A miss is therefore presented on ha_req from edge n+3, as the interface's
latency rule states. A hit is written to the hold queue at n+1.

The hold queue stores each request in two words of 46 bits. The address goes
to one fakeregfile_32x46, and the other 45 fields (opcode 4, snp_type 3,
meta_field 2, meta_value 2, tag 16, host 4, spid 12, tc 2) go to the second,
whose bit 45 is written 0. Each entry's valid bit, conflict-table index and
link to the next held request of the same line are flops, so the held
requests of one line form a list in arrival order.

When a line retires, its held requests are released in list order. A release
takes an ha_req slot by holding m2s_req_ready low for one input cycle, so a
transferred miss never waits for a release. While releases are waiting,
input cycles and release cycles alternate.

A conflict-table entry stays valid after its line retires until every request
held for it has been accepted on ha_req. A new request that matches it in
that time is appended to the list, behind the older ones, and closes the
input: m2s_req_ready stays low until the entry is freed. Releases then take
every second cycle, so the entry is freed about two cycles for each request
held for it after the retire, whatever requests wait at the input, and later
requests to the line miss.

Walker
~~~~~~

The walker copies the region from the registers when an epoch starts. For
each line it writes the conflict-table entry first and reads the snoop filter
afterwards. The read waits until no earlier request to that line is between
its match cycle and acceptance on ha_req, which covers the decision,
transport and output registers and the back-pressure queue. Together with the
home agent's rule that a snoop-filter read reflects every ha_req accepted
before it, this makes sure that a request which missed just before the entry
was written is seen by the read. Without the entry-first order, a host could
gain ownership after the read and keep it past the close of the epoch.

For a line whose vector comes back with hosts in it, the walker allocates a
tracker entry and sends one BISnp per host, in ascending host order, one per
core cycle. A line whose vector is empty retires when its answer is taken,
after the answers before it have been given tracker entries. Its held
requests are released in arrival order, and its entry is freed only after all
of them have been accepted on ha_req. The walker stalls while the conflict
table is full. A line that an entry of the last epoch still holds waits until
that entry is freed, so that one line never has two entries, and every other
line is entered at once.

Tracker
~~~~~~~

The BITag is ``{generation[9:0], index[5:0]}``. The index is the tracker
entry, and each entry has its own generation, which is 0 after rst_core_n
and advances by one, modulo 1024, when the entry's line retires. The tracker
has CT_DEPTH entries. The pending line address is in the fakeregfile_64x64,
and the valid bit, the 16-bit host vector and the generation of each entry
are flops, so that a BIRsp is checked in its own cycle.

A BIRspI with a valid index, the entry's generation and a set host bit clears
that bit, and the line retires when its vector is empty. Every other BIRsp is
accepted and changes nothing but the sticky status bit BIRSP_ERR. Note that
only BIRspI clears a bit, so with a CTRL.SNP_OPCODE whose answer is BIRspS or
BIRspE no line retires and the epoch never closes. BISnpInv (4'h2), the reset
value, is the opcode for migration.

The epoch closes when the walk has ended and every tracker entry is idle.
The epoch number is 12 bits and wraps.

After rst_core_n the engine cannot know whether a BISnp sent before the reset
is still unanswered. The link layer's level m2s_birsp_pending tells it. Until
that level has been sampled low once, every BIRsp is accepted and discarded
without an error, and START is ignored.

BIConflict
~~~~~~~~~~

BIConflict arrives on its own channel, m2s_bic, which the link layer credits
separately. It is never matched against the conflict table and never held,
so neither a full hold queue nor a line under back-invalidate can delay it.
Each BIConflict sends a fence with its line and host on ha_fence. Its
BIConflictAck leaves on s2m_ndr only after the home agent has answered that
fence on ha_fence_done. The home agent answers a fence once the completions
of every ha_req to that line accepted before the fence have reached the link
layer's S2M NDR, so an ack never overtakes a completion that the host must
see first. Held requests do not delay the fence, because the home agent has
not seen them. Acks leave in BIConflict arrival order.

Log and drain
~~~~~~~~~~~~~

An RwD is logged when its opcode is MemWr, the epoch is open, CTRL.LOG_EN is
set and its address lies in the region (base <= addr < base + lines). The
decision does not depend on the walk, so a writeback to a line that has not
been walked yet, or that has already retired in this epoch, is logged too.
RwD never searches the conflict table. Every RwD, logged or not, is forwarded
on ha_rwd in order.

The six log banks are single-port and run on clk_core. Core cycles are paired
into slots aligned to clk_mem. The first cycle of a slot can write one logged
line and the second, which ends on a clk_mem edge, reads one line for the
drain. This gives one logged writeback every two core cycles and one drained
line per clk_mem cycle. RwD that is not logged passes at one per core cycle.

The six banks are enabled together, and only in the cycles that use them:
the first cycle of a slot that writes a logged line and the second cycle of
a slot that reads a line for the drain. Each line is read once, and
again only if a drain reset finds it read but not transferred (see "Minimum
lengths"). The drain takes up to four lines ahead of the port (the read data
register, the output register and two holding entries), so a drain reset
repeats at most four reads. In every other cycle the banks are idle, so an
engine with nothing to log or drain enables no bank.

Each line has eight SEC-DED (72,64) words. The data goes to the four
256x128 banks, the 64 check bits to one 256x64 bank, and a 64-bit metadata
word to the other:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 45:0
     - line address
   * - 49:46
     - host
   * - 61:50
     - epoch
   * - 62
     - poison
   * - 63
     - even parity over bits 62:0

The log has three pointers, all in the core domain:

- ``wp`` is the next line to write.
- ``rp`` is the next line to read for the drain.
- ``cp`` is the first line not yet transferred on the drain port.

A line is freed only when cp passes it, so the log holds 256 - (wp - cp)
free lines. Each drain transfer is recorded in a clk_mem register that only
rst_core_n clears, and the core advances cp from that record. While the log
has no free line, m2s_rwd_ready is low for every RwD, logged or not, because
RwD leaves in order.

The drain registers the bank read data on the clk_mem edge that ends the read
cycle, decodes and corrects each word, checks the metadata parity and
presents the line on the drain port.

Registers
~~~~~~~~~

The register map is in the interface document, section "Register map". The
registers run on clk_reg. The counters are kept on clk_core and read through
the clk_reg read mux, so rst_reg_n does not clear them. A START write raises
one start request to the core, and the write is acknowledged after the core
has answered it with accepted or ignored.

Clocking and modes
------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - 800 MHz grade (period, setup uncertainty)
     - 1 GHz grade (period, setup uncertainty)
     - use
   * - clk_core
     - port
     - 1.25 ns, 40 ps
     - 1.0 ns, 32 ps
     - core, CXL.mem channels, home agent, snoop filter, log banks
   * - clk_mem
     - divider gate on the root clock, every second edge
     - 2.5 ns, 80 ps
     - 2.0 ns, 64 ps
     - drain pipeline and drain port
   * - clk_reg
     - divider gate on the root clock, every fourth edge
     - 5.0 ns, 160 ps
     - 4.0 ns, 128 ps
     - register port and register state
   * - drain_clk
     - clk_mem forwarded on an output
     - 2.5 ns, 80 ps
     - 2.0 ns, 64 ps
     - reference for the drain port
   * - reg_clk
     - clk_reg forwarded on an output
     - 5.0 ns, 160 ps
     - 4.0 ns, 128 ps
     - reference for the register port
   * - clk_scan
     - port
     - 10 ns, 320 ps
     - 10 ns, 320 ps
     - scan shift only

The hold uncertainty is 10 ps on every clock in both grades.

Each divider is a clock gate on the root clock, enabled by a small counter on
clk_core. Every edge of clk_mem and clk_reg is therefore an edge of clk_core,
and RTL and zero-delay netlist simulation capture the same values as timing
analysis. A divided clock taken from a register output would rise after the
core registers had updated in simulation, and every core-to-divided transfer
would be off by one cycle. The constraints describe the gate outputs with
``create_generated_clock -edges``, {1 2 5} for clk_mem and {1 2 9} for
clk_reg. The divided clocks are high for one clk_core phase of each period
(625 ps at 800 MHz, 500 ps at 1 GHz).

The counters are reset by the gate reset, which also closes both gates. While
it is active clk_mem, clk_reg and the forwarded clocks are low. It asserts at
the first or second clk_core edge after rst_core_n falls, so each divided clock
gives at most one more whole pulse after the fall. The first clk_core edge
after the release is the first edge of clk_mem and of clk_reg, and from then
on clk_reg rises with every second clk_mem edge. The constraints give the
generated clocks that phase.

All functional clocks are synchronous. Core-to-divided paths are timed as
ordinary single-cycle paths, with no synchronizer, false path or multicycle
path. A divided register samples only every second or fourth core edge, so a
core signal that a divided domain must see is held until that domain's next
edge, and a divided signal is seen by the core for two or four cycles. Where
events are counted across, the receiver takes a change or a toggle, never a
level.

The drain and register neighbours cannot see our divider phase, so clk_mem
leaves as drain_clk and clk_reg as reg_clk, and those ports are timed against
the forwarded clocks.

.. list-table::
   :header-rows: 1

   * - mode
     - scan_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - clk_core and the clocks derived from it
   * - shift
     - 1
     - 1
     - clk_scan only, through the root mux and the divider gates

In shift mode the root mux selects clk_scan and the gates' test enable
(scan_mode) bypasses the division, so clk_scan reaches every register. The
reset synchronizer outputs are held inactive by scan_mode. Each mode has its
own sign-off constraints. The layout flow times a single set with scan_mode
at 0 and scan_en free. In shift mode scan_en holds every functional clock
gate open and the timer then passes no clock edge through those gates, so a
flow timed on the shift constraints would repair no hold behind them, and
the func constraints alone time no scan path.

Scan uses the kit's SDFH flops, swapped in and stitched by location in the
layout flow, in 16 chains, each within one clock tree so that no lockup latch
is needed. The kit's scan flops have no asynchronous reset, so a flop with one
gets a scan mux ahead of D and stays on its chain. Only the synchronizers and
the divider counters are left off the chains, and the layout flow lists them.

Speed grades
~~~~~~~~~~~~

The 800 MHz grade (clk_core 1.25 ns) and the 1 GHz grade (clk_core 1.0 ns)
share one RTL and one layout. The layout is built and
closed against the 1 GHz constraints, and the routed block is signed off
under the configuration of each grade.

Three things scale with the clk_core period:

- the setup uncertainty, 3.2% of each period;
- the port budgets, which keep their share of the period of their clock,
  because the neighbours run at the same grade (see "Port budgets");
- the macro power of the IR-drop analysis (see "IR drop").

Every other target holds unchanged at both grades. This includes the clock
insertion and skew limits, the SLVT share, the IR-drop limit, the routing
layers and starting utilization, the request latency in core cycles and the
throughput per cycle. The grade's top constraint file sets the clk_core
period, and every other clock, uncertainty and port budget is derived from
it. Shift mode is the same in both grades.

The testbench counts in cycles and runs at the clk_core period of the grade
under test, so its neighbour latencies are the same number of cycles in both
grades. A host answers in a fixed time rather than a fixed number of cycles,
and "Conflict-table depth" gives what that costs at 1 GHz.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - release
     - alone, it resets
     - minimum length
   * - rst_core_n
     - asynchronous
     - synchronous to clk_core
     - every domain and the dividers
     - 2 clk_core cycles
   * - rst_mem_n
     - synchronized to clk_mem
     - synchronized to clk_mem
     - the drain pipeline, and rp restarts at cp
     - 2 clk_mem cycles (4 clk_core)
   * - rst_reg_n
     - synchronized to clk_reg
     - synchronized to clk_reg
     - the register port, configuration, sticky status and ECC injection
     - 2 clk_reg cycles (8 clk_core)

The interface document, section "Reset effects", lists what each reset keeps.

rst_core_n is the block reset. Its assertion clears every register of the
core, mem and reg domains at once, and its release passes a three-flop
synchronizer on clk_core. The divider counters and gate enables take a copy
of it, the gate reset, a register on clk_core that samples the
synchronizer's second stage. It asserts at a clk_core edge, so an enable
never changes inside the gate's latch window, and it releases at the same
edge as the core reset. The first stage feeds the second alone.
rst_mem_n and rst_reg_n pass two flops on their own domain clock on both
edges and act as synchronous resets of that domain, together with the core
reset. Only rst_core_n acts asynchronously, so every change that crosses
between domains is a timed synchronous path.

The domain clocks stop during a core reset, so each domain reset pin is also
sampled by two flops on clk_core. A bypass flop of each domain takes that
sample while the core reset holds, so the sample that decides is the one
taken at the first clk_core edge that samples rst_core_n high. A domain
whose reset was seen released there leaves reset with the core, and its
bypass holds it out of reset until its own synchronizer, which the core
reset clears, shows the release. A domain whose reset was still low there
stays in reset until its own synchronizer shows the release. The
integration notes, section "Resets", give the edges.

A domain counts as in reset from the first edge of its clock at which its
registers are cleared until the edge at which they are released. In that time
its valid and ready outputs (or reg_ack) are low and no transfer is taken. A
drain transfer at the edge where the synchronized rst_mem_n first acts is the
last transfer before the reset, and the transfer record counts it, because
the record samples the handshake at every clk_mem edge.

Minimum lengths
~~~~~~~~~~~~~~~

A reset input is asynchronous to the clock of the synchronizer that samples
it. A low level of two clock periods always contains a rising edge that lies
at least half a period from both of its ends, and the first synchronizer flop
samples that edge cleanly. A level of one period does not, since its only edge
can fall on either end. Two periods of the domain's own clock is therefore
the minimum for each reset, and the synchronized reset is then active for at
least one full cycle of that clock.

One cycle is enough for everything each reset must clear:

- rst_core_n clears every register without a clock. Two periods cover the
  skew of the reset tree and the cells' minimum pulse width many times over,
  so the whole block is in reset together at one clean clk_core edge at
  least. The release comes through the synchronizer three or four edges after
  the input rises, and the dividers restart in phase from that edge.
- rst_mem_n clears the read data register, the decoders' pipeline registers
  and the drain output stage with its skid register at one clk_mem edge,
  because the reset is applied to every register of the domain at once. The
  core sees the synchronized reset as a timed path, holds rp while it is
  active and sets rp to cp. Lines in the drain pipeline that were not
  transferred are read again from cp, and lines that were transferred are
  already counted, so no line is lost or repeated.
- rst_reg_n clears the register port handshake, the configuration
  registers, the sticky status bits and the injection controls at one
  clk_reg edge. Its minimum is the longest in core cycles (8), because its
  synchronizer samples only every fourth core edge.

Each reset alone
~~~~~~~~~~~~~~~~

- rst_core_n alone loses every request, BIConflict and RwD that the engine has
  accepted and not yet forwarded, and every line in the log. After it, BIRsp
  are discarded and START is ignored until m2s_birsp_pending has been sampled
  low once.
- rst_mem_n alone loses no line. Logging goes on during it, and the log can
  fill while the drain is held.
- rst_reg_n alone drops a pending register request, which the requester
  presents again. A START write that it interrupts may or may not have opened
  an epoch, depending on whether the start request had reached the core, and
  STATUS.EPOCH_OPEN and EPOCH tell which. CTRL returns to its reset value,
  which sets LOG_EN and SNP_OPCODE = BISnpInv (4'h2) at once. An open epoch keeps the
  region it copied at its start. Error events while rst_reg_n is active are
  not recorded in STATUS.

Floorplan
---------

The outline is an L around the CXL link-layer partition, which sits in the
northeast notch. Every CXL.mem channel crosses the notch's two edges. The
home-agent, snoop-filter and register ports use the west edge, and the drain
port uses the western half of the south edge.

::

          +------------------------------+
    sf    | conflict table, hold queue,  |   notch (link layer)
    ha    | tracker, walker, bic         |<- Req, BIConflict, BIRsp in
    fence | ha_req output registers      |-> BISnp, NDR out
          +------------------------------+--------------------+
    clk,  | root mux, divider gates      RwD ingress, encoders | <- RwD in
    rst,  |                                                    |
    reg   | drain decoders  [D0] ch [D1][D2] ch [D3][CM] ch    |
    ha_rwd| drain output registers                             |
          +----------------------------------------------------+
            drain pins and drain_clk (western half)

We size the outline in five steps:

1. The core area is A = (A_cells + A_macros) / 0.53, where A_cells is the
   standard-cell area of the first synthesis and A_macros is 7,461 um2
   (four 16.72 x 84 um, two 16.72 x 42 um, two 6.08 x 16.8 um and one
   8.36 x 28 um).
2. The south arm's height H is the bank column (84 um) with about 18 um of
   RwD ingress and encoder rows above it and 18 um of rows below, 120 um.
3. The notch keeps the proportions of the first example, h_n = 50/120 of H
   and w_n = 90/190 of the width W, until the link-layer partition fixes its
   size.
4. W follows from A = W (H + h_n) - w_n h_n.
5. We check that W holds the bank row (five columns of 16.72 um and three
   channels of 12 um, 120 um in all), that the upper arm (W - w_n wide) holds
   the conflict table, hold queue and tracker, and that each edge holds its
   pins (see "Pins per edge").

A thin core margin of four rows at the die edge is left out of these
figures.

The plan's first example, made before synthesis, assumes about 7,300 um2 of
cells (50,000 cells at about 0.15 um2 each). That gives A of about
27,800 um2 and, with a 120 um south arm, a bounding box of 190 x 170 um with
a 90 x 50 um notch. The south arm is then 190 x 120 um and the upper arm
100 x 50 um. These steps were last run on the synthesized area of the
sized tracker (CT_DEPTH 32, 7,171 um2 of cells), and gave a bounding box of
190.350 x 173.340 um with a 90.180 x 51.030 um notch. The flow now takes
that outline and every pin position as stated numbers, so that a netlist
change moves neither (runs/freeze.rst).

The six log banks form five columns in one row across the south arm. The two
256x64 banks are stacked into one 84 um column (CM). The banks' pins are all
on one vertical edge (M4), so the columns are mirrored in pairs to face
shared pin channels about 12 um wide. The RwD ingress and the encoders sit in
the rows above the banks, under the notch's south edge, where the 512 data
bits enter over its 90 um. RwD reaches the ha_rwd output registers on the
west edge in one register-to-register hop of about 270 um (about 300 ps at
SS). A transport stage would cost about 1,200 flops and is added only if
placed timing asks for one.

The conflict table, the hold queue and the tracker sit against the notch's
west edge, where Req, BIConflict and BIRsp enter and BISnp and NDR leave. The
ha_req output registers sit on the west edge about 100 um away, with the
transport register between them. The ha, sf and reg pins are spread along the
whole west edge, with ha_rwd beside the south arm.

The clock pins, the root mux, both divider gates and the drivers of the
forwarded clocks sit at the middle of the west edge. Every clk_mem and clk_reg
register lies within about 100 um of them, so the drain pipeline, its
decoders and its pins take the western half of the south arm. reg_clk leaves
beside the register pins on the west edge, and drain_clk leaves on the south
edge at the west end of the drain pins. Clock trunks run on M6 and M7.

Signals route on M2 to M7. The power grid has M1 and M2 rails, vertical M5
and M7 straps, horizontal M6 and M8 straps and M9 straps, whose shapes are
the block's supply pins. A macro grid over the banks joins their M4 supply
pins, and the three two-port macros in the north arm get a denser macro grid
of their own (M5 every 1.35 um, M6 and M7 every 2.7 um, tied to the core's
M8), because their current otherwise ran down a single M7 strap. M8 and M9
straps stand 10.8 um apart. The vias between straps use the cut pitches that the rule deck asks
for. M7 is the layer that joins M6 to M8, since both of those run
horizontally.

Sizes and margins
-----------------

Conflict-table depth
~~~~~~~~~~~~~~~~~~~~

A conflict-table entry is busy from the walker's write until its line
retires. The walker gets one BISnp per core cycle only while an entry is free
every cycle, so the rate is min(1, CT_DEPTH / loop), where loop is the time an
entry is busy. With one owner per line (the worst case for the table), a
snoop filter that answers S cycles after the read and a host that answers
H cycles after the BISnp, the loop of the RTL, counted in clk_core edges from
the entry's write, is:

.. list-table::
   :header-rows: 1

   * - step
     - core cycles
   * - table write to sf_req transfer (read queue and sf_req output
       register)
     - 2
   * - to sf_rsp transfer (snoop filter, 3 in the testbench)
     - S
   * - answer register, tracker allocation, address read and BISnp output
       register, to BISnp transfer
     - 4
   * - to BIRsp transfer (host, 12 in the testbench)
     - H
   * - BIRsp register, retire and entry freed
     - 1
   * - next write of the entry
     - 1
   * - loop
     - 8 + S + H (23 in the testbench)

A line with k owners keeps its entry for 7 + S + H + k cycles and yields k
BISnp, so more owners only help. The walker sends a line's read only once
every request that had entered the request path by the line's write has been
accepted on ha_req. This read guard adds up to three cycles under request
traffic, so the loop is about 26 at the testbench's latencies. The rate is
therefore 1 for CT_DEPTH of 26 or more, and 16/26 at 16 (0.59 was measured
on the unit at 16). At the chosen 32 the table has six entries to spare under
traffic.

The expected rate under traffic, with the guard at its three cycles, is::

    rate = min(1, CT_DEPTH / (11 + S + H))

and without requests in flight the loop is three cycles shorter. CT_DEPTH 32
keeps the full rate while 14 + H <= 32 at S = 3, that is for a host that
answers within 18 cycles. The testbench measures the rate over 1,024 cycles.
The entries free in bursts, so a window that holds no whole number of loops
can count up to (loop - CT_DEPTH) * CT_DEPTH / loop BISnp fewer than the
formula (two for a loop of 34), and guards shorter than three cycles give
more. A measured rate is therefore a fault only when it is more than 0.01
below the formula.

The engine's part is counted in cycles, but a host replies in a fixed time T,
which takes H = ceil(T / period) cycles, so the same host spans 25% more
cycles of the loop at 1 GHz than at 800 MHz. The testbench keeps its host at
12 cycles in the workload of both grades, and test=full adds hosts of a
fixed 16 ns and 20 ns.

.. list-table::
   :header-rows: 1

   * - grade
     - host reply at full rate
     - testbench host (12 cycles)
     - host of 16 ns
     - host of 20 ns
   * - 800 MHz
     - up to 18 cycles, 22.5 ns
     - 15 ns, loop 26
     - 13 cycles, loop 27, rate 1
     - 16 cycles, loop 30, rate 1
   * - 1 GHz
     - up to 18 cycles, 18 ns
     - 12 ns, loop 26
     - 16 cycles, loop 30, rate 1
     - 20 cycles, loop 34, rate 0.941

A 16 ns host therefore keeps one BISnp per cycle at 1 GHz with two entries to
spare under traffic, and a 20 ns host lowers the 1 GHz rate to 32/34. In
test=full at seeds 1 to 20 the 1 GHz bench measures 1.000 and 0.941 to 0.943
for these hosts, and the 800 MHz bench 1.000 for both. The snoop filter's
answer is a fixed time as well, and if its 3.75 ns take 4 cycles at 1 GHz,
the reply covered there drops to 17 cycles (17 ns).

Size
~~~~

Each step of CT_DEPTH adds a conflict-table entry (46 flops, the compare,
its clock gate and its share of the free and retire logic) and a tracker
entry (27 to 28 flops, the BIRsp compare and a clock gate), about 420 cells
in synthesis, so the range 16 to 48 moves the block by about 13,500 cells:

.. list-table::
   :header-rows: 1

   * - CT_DEPTH
     - synthesized cells
     - registers
   * - 16
     - 37,494
     - 11,741
   * - 32
     - 44,139
     - 13,328
   * - 48
     - 51,047
     - 14,947

Placement adds the scan muxes of the flops with an asynchronous reset, the
port buffers and the repair buffers, about 7,500 cells at CT_DEPTH 32, and the
clock tree and the hold buffers at the SRAM inputs come on top. CT_DEPTH 16
cannot sustain one BISnp per cycle at the testbench's latencies, which is a
locked goal, so CT_DEPTH stays at 32, and the planned size is about 52,000
placed cells before the clock tree, taps not counted. The measured counts of
each run are in runs/.

Hold queue
~~~~~~~~~~

Requests to a line under back-invalidate wait for about one loop (20 cycles
at the testbench's latencies). At the link's peak of one request per cycle,
32 entries hold every request that can arrive in one loop with 12 to spare,
and 32 is the depth of the fakeregfile_32x46. When the queue is full,
m2s_req_ready stays low. This stalls other requests too, but never
BIConflict, BIRsp or RwD, which have channels of their own.

BIConflict queue
~~~~~~~~~~~~~~~~

The 8 entries cover the fence round trips of eight BIConflicts in flight.
BIConflict comes only from a host whose own request crossed a BISnp, so it
is rare. When the queue is full, m2s_bic_ready falls, which is safe because
nothing in the engine waits for a BIConflict.

Tracker and generation
~~~~~~~~~~~~~~~~~~~~~~

A tracker entry is freed when its line retires, and a conflict-table entry is
freed then or later, so the tracker never holds more lines than the table.
The tracker therefore has CT_DEPTH entries, the lowest idle one is allocated,
and it never stalls the walker while the table has room. The BITag keeps a
6-bit index for every CT_DEPTH, and a BIRsp whose index is CT_DEPTH or more
matches no entry and sets BIRSP_ERR. The fakeregfile_64x64 is the smallest
register file of the kit with room for 48 addresses, so at CT_DEPTH 32 its
rows 32 to 63 are never written or read.

The generation takes the 10 bits that the 16-bit BITag leaves. A stale BIRsp
is taken for a current one only if its entry has been allocated a multiple of
1,024 times since the BISnp it answers. An allocation lasts at least three
core cycles even with a host that answers at once, so that needs an answer
more than 3,072 core cycles late (3.8 us at 800 MHz, 3.1 us at 1 GHz). An
answer delayed across rst_core_n is caught by m2s_birsp_pending instead.

Log depth
~~~~~~~~~

Logging peaks at one line every two core cycles, which equals the drain rate
of one line per clk_mem cycle, so the log grows only while drain_ready is
low. At the peak logging rate, 256 lines absorb a drain stall of 512 core
cycles (640 ns at 800 MHz, 512 ns at 1 GHz) before m2s_rwd_ready falls. 256
is the depth of the fakeram_256x128. The drain pipeline holds a few lines
between rp and cp, and these count against the log until they are
transferred.

Request-path budget
~~~~~~~~~~~~~~~~~~~

The four cycles of the request path are all used. The notch input and ha_req
output registers are there because every port is registered. The match
cycle carries the broadcast of 46 address bits to CT_DEPTH entries (two
buffer levels at 32 entries), a 46-bit compare in each entry (about three
levels), the OR of the hits (about three levels at 32 entries) and the
hold-or-forward select, about 10 to 12 gate levels in all. We keep any wire
length out of it by placing the table at the notch and giving the 100 um to
the west edge its own transport cycle. The output cycle carries only the
select between the transport register, a release and the back-pressure
queue. The slack of each cycle at SS is recorded in runs/ from placed and
routed timing.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, so the
insertion delay cancels and what is left inside is the period less the
outside budget and the setup uncertainty. That time covers clock-to-output,
the output buffer and the wire for an output, or the wire, the input buffer
and setup for an input. The minimum delay outside is 0 in every case.

The neighbours run at the same grade as the block, so each outside budget is
a fixed share of the period of the clock it is timed against: 40% for the
link layer, 44.8% for the home agent and the snoop filter, 50% for the drain
port and 55% for the register port. Shift mode keeps 4,000 ps at clk_scan in
both grades.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - grade
     - period (ps)
     - outside (ps)
     - uncertainty (ps)
     - inside (ps)
   * - m2s_*, s2m_*
     - clk_core
     - 800 MHz
     - 1,250
     - 500
     - 40
     - 710
   * -
     -
     - 1 GHz
     - 1,000
     - 400
     - 32
     - 568
   * - ha_*, sf_*
     - clk_core
     - 800 MHz
     - 1,250
     - 560
     - 40
     - 650
   * -
     -
     - 1 GHz
     - 1,000
     - 448
     - 32
     - 520
   * - drain_*
     - drain_clk
     - 800 MHz
     - 2,500
     - 1,250
     - 80
     - 1,170
   * -
     -
     - 1 GHz
     - 2,000
     - 1,000
     - 64
     - 936
   * - reg_*
     - reg_clk
     - 800 MHz
     - 5,000
     - 2,750
     - 160
     - 2,090
   * -
     -
     - 1 GHz
     - 4,000
     - 2,200
     - 128
     - 1,672
   * - every port, shift mode
     - clk_scan
     - both
     - 10,000
     - 4,000
     - 320
     - 5,680

The ha and sf ports are the tightest, so their registers are placed at the
pins. On the drain and register ports the data counts from the forwarded
clock's pin, so any difference between the arrival of drain_clk at its pin
and of clk_mem at the drain registers adds to or takes from the 1,170 ps
(936 ps at 1 GHz). Every input is driven by BUFx4_ASAP7_75t_L and every
output drives 4 fF in both modes.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The budget at SS from the clk_core port:

.. list-table::
   :header-rows: 1

   * - segment
     - clk_core (ps)
     - clk_mem, clk_reg (ps)
   * - port driver
     - 25
     - 25
   * - root mux
     - 50
     - 50
   * - divider gate
     -
     - 45
   * - repeated trunk on M6 and M7, 0.5 ps/um
     - 138 (275 um to the southeast corner)
     - 50 (100 um)
   * - leaf level, including functional clock gates
     - 60
     - 60
   * - before balancing
     - 273
     - 230
   * - limit
     - 350
     - 420

The tree is balanced to its latest sink. The divided registers that exchange
data with core registers and SRAMs must be within 80 ps of them, so the
divided clocks are brought up to near 300 ps, 120 ps under their limit. The
core clock lands near 275 to 300 ps, 50 to 75 ps under its limit, and this is
the tighter margin. It holds only with the root at the middle of the west
edge.

Skew
~~~~

Every core-to-divided transfer is a single-cycle path, so skew between the
two registers of a crossing pair is paid at the fast corner in hold buffers
and at the slow corner in setup. The SRAM clock pins sit on the core tree
and the drain registers that capture their read data sit on clk_mem, so
these pairs are the ones most at risk. We aim the tree at equal arrival and
treat 80 ps as the limit. Our own report gives the clock arrival at every
crossing register pair at SS, and its figures are recorded in runs/. On the
release 2.2 layout (run signoff_08), with the spare flops counted, clk_core
insertion is 331.1 ps at SS and 206.4 ps at FF, skew within clk_core 33.4 ps
at SS, and the worst of the 1,342 crossing pairs 29.2 ps at SS and 19.7 ps at
FF, both from data bank 0's clock pin to a drain register. No clock offset is
scheduled (see "Hold"). Each macro hangs two buffers below a feed net of the
register tree, and of the leaves within 20 um of its nearest one it takes the
one whose feed arrives first, since a macro on a late feed became the latest
sink of clk_core (runs/spares_01.rst).

Hold
~~~~

Hold is met at SS, TT and FF in both modes, with 10 ps of hold uncertainty in
the constraints and a further 10 ps of margin in the layout flow, at both
grades (the period does not enter a hold check). The layout adds cells for
hold where a path is shorter than that, and each kind of short path has its
own cause and its own cure:

- SRAM inputs. The SRAM views ask 50 ps of hold at every input at both
  corners. The need at FF is that, plus the uncertainty, the flow's margin
  and the clock's on-chip variation, less the launching flop's clock-to-Q at
  FF: measured on the release 2.0 layout before repair, 706 of the 894 driven
  SRAM inputs were short, by 26.4 ps at the median and 44.6 ps at most, with
  clock-to-Q of 26 to 57 ps. Each short input gets one delay cell (HB1xp67 to
  HB4xp67), the smallest that covers its need and whose SS delay leaves the
  setup margin. With the cells in place the worst SRAM input path on
  clk_core keeps +212 ps at SS at 1 GHz (the flow's timer on the routed
  layout of signoff_07; +228 ps before, in grade_01).
- Scan hops. A chain joins QN to SI directly, so a hop's hold slack is the
  launching flop's clock-to-Q less the skew between the two flops' clocks. A
  hop within one leaf net of the clock tree passes; one between leaves can
  miss by their skew. The chains are stitched by location after placement
  and ordered again by leaf once the tree is built, each keeping its flops,
  its clock tree and its length, and a hop that still misses gets one delay
  cell sized to its need.
- Input ports. The port constraints give each input a hold budget, and the
  paths behind an input lack up to about 52 ps at FF. One delay cell between
  the port and its port buffer serves every endpoint of the port.
- Register to register. Paths between leaves of the tree whose clocks differ
  at FF get one cell each where they are short, most of them a few ps.

No clock offset is scheduled: the macro clock pins keep their buffers on the
register tree, so the insertion and skew figures above hold for the SRAMs
too. Scheduling them earlier would buy hold at FF only at about 1.6 times the
cost in skew at SS, against the 80 ps limits within clk_core and across the
bank-to-drain crossing pairs, which leave about 32 to 36 ps at FF before any
reserve, and the delay cells already meet the hold-cell goal without it.

The layout of release 2.1 (run signoff_07) carried 2,495 cells for hold
against 11,638 in release 2.0. The layout of release 2.2 (run signoff_08)
carries 2,696: 929 at SRAM inputs, 471 on scan hops (the spare flops' hops
among them), 862 behind input ports (48 of them in the shift mode's
register-port inputs), 419 between registers and 15 others. Its netlist,
synthesized again with the metal revision field, needs more between
registers at every tree tried (runs/spares_01.rst). The hold figures of each
run are in runs/, and the breakdown of a layout is written by ``make
hold-report``.

Spare cells and metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 is the base-layer release, so a fault found later can be mended
in metal alone. Spare groups stand over the rows, and the ID register carries
a metal revision field whose value is set by metal.

A group is 17 cells in the x1 sizes that the flow already places and routes:

.. list-table::
   :header-rows: 1

   * - cells
     - use
   * - 2 INVx1, 2 NAND2x1, 2 NOR2x1, AOI22x1, OAI22x1, XOR2x1
     - logic
   * - 2 AO22x1
     - a 2:1 mux each, with one of the inverters, since the kit has no mux
   * - BUFx2
     - the drive that the layout's repairs use
   * - SDFHx1 (LVT)
     - the chains' scan flop, without reset
   * - DFFASRHQNx1 with an AO22x1 scan mux
     - the design's flop with asynchronous reset and set, as scan insertion
       builds it, RESETN and SETN tied high
   * - TIELOx1, TIEHIx1
     - the group's own ties; every logic input and both flops' D are low

A group covers 2.20 um2 in three rows of about 3.2 um. Its outputs are
open. The gates and ties are locked, dont_touch and out of every repair. The
flops are locked but free of dont_touch, since the tree builder must reach
them, and keep their names.

Every placed register and logic cell lies within 20 um (Manhattan) of a
group's middle, so that a metal fix finds its gates near the logic it
mends. The groups stand on a checkerboard lattice of 17 um steps starting at
the core's corner (every other point of a 17 um grid), which leaves no point
of the rows further than 17 um from a lattice point. A lattice point in a
macro moves to the nearest row within half a step or is dropped. A finer
lattice of 10 um steps adds a group where no group is within 10 um in the
rows of a 12 um strip beside each macro's pin edge and over the middle 90 %
of the drain and register logic, where fixes are most likely. Any row point
still further than 18.5 um from a group then gets a group of its own. The
1.5 um kept back covers the group's own legalization and the spacing of the
points the cover is judged on. The layout checks the reach on every row
every 0.5 um once the groups are legal, and ``make spare-reach`` measures it
from the routed DEF.

.. list-table::
   :header-rows: 1

   * - region
     - groups
   * - rows outside the dense regions (17 um lattice)
     - 51
   * - strips beside the macro pin edges (10 um lattice)
     - 11
   * - register logic (10 um lattice)
     - 5
   * - drain logic (10 um lattice)
     - 3
   * - gaps at the notch and the macros
     - 1
   * - all
     - 71 groups, 1,207 cells, 156.3 um2, 1.7 % of the other cells' area

A group's flops take clk_mem or clk_reg only where that clock's registers
are at least a quarter of those within 20 um of the group and its divider
gate lies within 100 um, so that the divided trees keep their reach of
110 um from the gates (see "Floorplan"). Every other group takes clk_core.
This gives 58 clk_core groups, 12 clk_mem groups along the drain and one
clk_reg group among the register logic. The spare flops' clock pins join the
ungated net of their clock (the root mux output or the divider gate's
output) before the tree is built, never a net behind a functional clock
gate, so the tree balances them with the registers and they count in every
clock figure. They are stitched into the chains of their clock, so each is
shifted in every scan test from the first silicon on.

.. image:: images/bise_spares.svg
   :width: 600
   :alt: spare groups over the outline of bise

The picture is the group map of the release 2.2 layout, drawn by ``make
spare-picture`` from the spare map that ``make handoff`` writes: each square
is a group in its clock's colour with its 20 um reach drawn around it, and
the dots are the metal revision's tie pairs.

The ID register's bits 3:0 are METAL_REV (see *Burgasa-BISE interface*,
"Register map"). Each bit comes from its own pair of tie cells, TIEHIx1 and
TIELOx1, kept through synthesis and every repair and placed side by side in
the register logic, and the bit's net reaches one cell of its pair. The base
layers read 1. A metal revision moves the nets of the bits that change to the
other cell of their pair, in metal and vias only.

Metal revision 2
~~~~~~~~~~~~~~~~

Metal revision 2 mends two faults of the ECC reporting of release 2.2 in
metal alone. The base layers, the placement, the clock tree and every wire
that the change does not touch stay as released. *Burgasa-BISE interface*,
"Metal revisions", gives both revisions field by field.

- The ECC counts stop at 0xFFFF. A stuck bit in one log row corrects about
  one drained line in 256, so at the full drain rate of 400 MHz the
  corrected count would wrap about every 42 ms (65,536 x 256 / 400 MHz), and
  a management poll every 100 ms could read any value, a small one
  included. An error count must never read lower than the number of
  errors. The seven event counters keep wrapping, since software takes
  their differences modulo 2^32.
- drain_poison is the logged poison OR the line's uncorrectable flag OR its
  metadata parity error. A front end that stores drain_poison with the line,
  as a CXL memory does, and takes the other flags as reports, would
  otherwise store corrupt data as good. The stored poison bit is covered by
  the metadata parity, so a flipped poison bit would leave a poisoned line
  unpoisoned with only drain_meta_error set.
- METAL_REV is 2 (ID 0x0B15_E002). Bits 0 and 1 move to the other cell of
  their tie pairs.

In the RTL each ECC count has its own clock gate whose enable is the event.
Revision 2 gates that enable with "count not all ones". The poison bit of the
decoded line, ahead of the holding entries, the bypass and the output
register, becomes the OR of the three flags, so every path to drain_poison
carries the new value. Both changes are a patch to the released RTL, kept in
``eco/`` and applied by make to a copy, so the released sources still build
the base database.

Mapping onto spares
^^^^^^^^^^^^^^^^^^^

Each change is made of spare gates and nets that the netlist already has.
A 16-input AND of x1 spares would span four to eight groups and come to
about 0.95 ns at SS, so the detection uses the incrementer's own carry. The
netlist holds the OR of the inverted outputs of count bits 14 to 0 (the
carry into bit 15, inverted), so one NOR2 of that net and bit 15's inverted
output gives "count is all ones". A second NOR2 of that and the event
register's inverted output gives the new enable, which replaces the
inverter that drove the clock gate. That is two NOR2 gates a count.

For the poison, a NOR2 of the uncorrectable and parity nets and an AO22
used as an AND2 (one pair of inputs tied low) with the inverted poison
register output give the inverted new poison bit. It takes the loads of
the inverted poison output that form the flag, and the inverter that drove
the holding entries' poison bit now takes its input from the AO22, so the
entries receive the new bit. The parity tree and the scan path keep the
register's output. That is one NOR2 and one AO22.

The mapping script takes the nearest free spare of each kind to the pins it
joins and writes a table of instance, cell, function, pins and distance.
The two tie pairs are rewired in the same stage. No cell is added, removed,
moved or resized.

Saturation budget
^^^^^^^^^^^^^^^^^

The new path runs from a count register behind its clock gate, through
the incrementer's carry, into the enable of that same gate. On the release
2.2 layout at SS in the 1 GHz grade, the carry net is at 996.2 ps and the
gate's enable is required at 1,191.9 ps, so two NOR2x1 and their wires have
195.6 ps. The nearest NOR2 spares lie 2.3 um from the carry's driver and
5.5 um from the corrected count's clock gate. The event register's output
already crosses the 25 um from the register logic to the gate, and takes
the same route to the second NOR2. With about 40 ps a gate the path keeps
some 100 ps, so the detection is not registered and no spare flop is used.
The event spacing that a registered flag would rely on is then not needed.

Routing and masks
^^^^^^^^^^^^^^^^^

An incremental route moves neighbouring wires and clock trunks whatever
their wire type, so the changed nets are routed in a scratch session from
the patched DEF in which every other net is held as special wiring. Only
their wires are spliced into the patched DEF, so no other net's wires move.
Routing stays on M2 and above, so M1 changes only at the enclosures of the
V1 vias onto the cells' pins. The hand-off compares the GDS of both
revisions layer by layer and lists the masks that changed. It fails where
any layer below M1 differs, or where M1 differs away from an added or
removed V1 via.

IR drop
~~~~~~~

The limit is 2% of the supply on each rail, 14 mV at the typical corner's
0.7 V. The macro power scales with the clocks, so the macros draw 25.5 mW at
800 MHz and 31.875 mW at 1 GHz:

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - mW each, 800 MHz
     - mW each, 1 GHz
     - mW, 800 MHz
     - mW, 1 GHz
   * - fakeram_256x128
     - 4
     - 4.0
     - 5.0
     - 16.0
     - 20.0
   * - fakeram_256x64
     - 2
     - 2.5
     - 3.125
     - 5.0
     - 6.25
   * - fakeregfile_32x46, fakeregfile_64x64
     - 3
     - 1.5
     - 1.875
     - 4.5
     - 5.625

The six log banks put 21 mW (30 mA at 0.7 V) into about 120 x 84 um at
800 MHz, and 26.25 mW (37.5 mA) at 1 GHz, which is the densest load in the
block. The first grid still dropped most at the hold-queue macros of the
north arm (3.95 %), where the arm had one M7 strap over each macro and two
M9 straps in all. The north arm's macro grid and the denser M8 and M9 straps
took the worst drop to 1.54 % with the 800 MHz macro power (runs/route_09).
On the layout of both grades the drop is 1.16 % at 800 MHz and 1.44 % at
1 GHz (runs/signoff_06).
We share the 14 mV out as about 4 mV in M8 and M9, 6 mV in the M5 to M7
straps and 4 mV in the rails, the macro grid and the vias. The cell power
comes from the testbench's sustained workload at the grade's clock, so the
total and the drop are known only from the routed layout, and they are
recorded in runs/. Note that the drop in the chip's grid above our M9 pins
adds to ours, so the 2% is the block's share.

Pins per edge
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - length (first example)
     - ports
     - pins
     - pins per um
   * - notch west
     - 50 um
     - m2s_req, m2s_bic, m2s_birsp, s2m_bisnp, s2m_ndr
     - 282
     - 5.6
   * - notch south
     - 90 um
     - m2s_rwd
     - 585
     - 6.5
   * - west
     - 170 um
     - ha_req, ha_rwd, ha_fence, ha_fence_done, sf_req, sf_rsp, reg, reg_clk,
       clocks, resets and scan
     - 968
     - 5.7
   * - south, western half
     - 95 um
     - drain, drain_clk
     - 581
     - 6.1

Pins on a vertical edge use M4 (48 nm pitch) and M6 (64 nm), 36 tracks per
um together, and pins on a horizontal edge use M5 and M7 alike. The densest
edge, the notch's south edge, uses about one track in five or six. Drawn beside the
upper arm alone, the ha, sf and reg pins would need about 18 pins per um,
which is why they are spread along the whole west edge.

Derivative bise_long_reach
--------------------------

bise_long_reach is a second part built from the same sources as ``bise``,
for hosts that answer a BISnp within 32 ns. It has CT_DEPTH 48 and a
64-entry hold queue, new base layers, an outline of its own and its own
views, and it is signed off at both grades. The base part stays exactly as
released. In every respect that this section does not name, the derivative
follows the rest of this specification.

With CT_DEPTH 32 the base keeps one BISnp per cycle only while the host
answers within 18 cycles, which is 18 ns at 1 GHz. A host that answers in a
fixed 20 ns takes 20 cycles at 1 GHz, the loop becomes 34 cycles and the
rate drops to 32/34. test=full of the release run release_2_3 measures 0.942
BISnp per cycle for that host (formula 0.941).

Sizing and rate
~~~~~~~~~~~~~~~

We size the table with the formula of "Conflict-table depth"::

    rate = min(1, CT_DEPTH / (11 + S + H)),  H = ceil(T / period)

At the testbench's snoop filter (S = 3) the loop is 14 + H cycles. A 32 ns
host takes 32 cycles at 1 GHz and 26 at 800 MHz, which gives loops of 46 and
40. CT_DEPTH 48, the top of the range that the design accepts, covers both,
with two entries to spare at 1 GHz and eight at 800 MHz. The derivative keeps
the full rate for hosts that answer within 34 cycles, 34 ns at 1 GHz and
42.5 ns at 800 MHz.

.. list-table::
   :header-rows: 1

   * - grade
     - host
     - H (cycles)
     - loop
     - rate, bise (CT_DEPTH 32)
     - rate, bise_long_reach (CT_DEPTH 48)
   * - 800 MHz
     - testbench, 12 cycles
     - 12
     - 26
     - 1
     - 1
   * -
     - 16 ns
     - 13
     - 27
     - 1
     - 1
   * -
     - 20 ns
     - 16
     - 30
     - 1
     - 1
   * -
     - 32 ns
     - 26
     - 40
     - 0.800
     - 1
   * - 1 GHz
     - testbench, 12 cycles
     - 12
     - 26
     - 1
     - 1
   * -
     - 16 ns
     - 16
     - 30
     - 1
     - 1
   * -
     - 20 ns
     - 20
     - 34
     - 0.941
     - 1
   * -
     - 32 ns
     - 32
     - 46
     - 0.696
     - 1

The tolerance of "Conflict-table depth" stays, so a measured rate is a
fault only when it is more than 0.01 below the formula. The tracker has
CT_DEPTH entries, and its fakeregfile_64x64 already holds 64 pending lines,
so rows 48 to 63 are never used. The BITag keeps its 6-bit index and 10-bit
generation. The log, its six banks and the drain do not change.

Hold queue depth
~~~~~~~~~~~~~~~~

By the rule of "Hold queue", the queue must take every request that can
arrive in one loop at the link's peak of one request per cycle, with some
to spare. A loop of up to 46 cycles needs more than the 32 rows of
one fakeregfile_32x46, so the derivative has two banks of the base's pair,
64 entries in four fakeregfile_32x46. That leaves 18 entries to spare at
1 GHz with a 32 ns host, and 24 at 800 MHz.

Bank 0 keeps the instances ``u_address`` and ``u_fields``, and bank 1 adds
``u_address_high`` and ``u_fields_high``. The list links and entry indices
widen from 5 to 6 bits and the count from 6 to 7 bits. The request path's
room test compares against 63 instead of 31, so m2s_req_ready still falls
early enough that a request which hits always finds room.

A full queue stalls only m2s_req_ready. BIConflict, BIRsp and RwD have
channels of their own and go on, so a full queue can neither hold back the
answers that retire lines nor the writebacks that the log takes.

Cells and area
~~~~~~~~~~~~~~

The table of "Size" gives 51,047 synthesized cells and 14,947 registers
at CT_DEPTH 48 with a 32-entry queue. The second bank's list flops
and their logic add about 500 cells, so we plan about 52,000 synthesized
cells and about 60,000 placed before the clock tree. The locked limit is
120,000 cells.

.. list-table::
   :header-rows: 1

   * - item
     - planned
     - measured at the derivative's first synthesis
   * - synthesized cells
     - about 52,000
     - 52,066
   * - registers
     - 14,947 and the second bank's list flops
     - 15,302
   * - standard-cell area
     - about 8,400 um2
     - 8,499.3 um2
   * - SRAM macros
     - 11, 7,665 um2
     - 11, 7,665 um2

The second bank added 1,019 cells and 355 registers to the table's figures
at CT_DEPTH 48, about twice the estimate, mostly its list links and the
wider allocation. Hold cells stay within the base's bar of 2,750 scaled by
the registers of the first synthesis against the base's: 2,750 x 15,302 /
13,328 = 3,157.

Outline
~~~~~~~

The notch is the link-layer partition's, so it keeps its 90.180 x 51.030 um.
The units that grow (the conflict table, the tracker and the hold queue) sit
in the upper arm against the notch's west edge, so the die is made wider and
its height stays 173.340 um. We run the five steps of "Floorplan" with the
notch and the height held:

1. A = (A_cells + A_macros) / 0.53, where A_macros is 7,665 um2, the base's
   7,461 um2 and two more 6.08 x 16.8 um register files. With the first
   synthesis (8,499.3 um2 of cells), A = 30,499 um2.
2. The south arm keeps its height, so the die height stays 173.340 um.
3. The notch stays at 90.180 x 51.030 um and is not scaled with the width.
4. W follows from A with the height and the notch held,
   A = (W - 2m)(173.340 - 2m) - 90.180 x 51.030 with the core margin
   m = 1.08 um, so W = 207.21 um.
5. We check that the upper arm (W - 90.180 um wide) holds the conflict
   table, the tracker and the four hold-queue macros in two columns of two,
   and that the bank row and every edge hold what they held in the base.
   This check could have widened the die by up to about 8 um. The upper arm
   is 117.45 um wide, which holds the two columns, and the check needs no
   more width. W is then rounded up to 207.630 um, the next multiple of
   1.728 um, the least step that keeps the moved notch pins on the M5 and
   M7 tracks and the rows on the site grid.

Before synthesis the steps give about 206 um and 35,700 um2 of bounding box,
and 8 um more would give about 37,100 um2, under the locked goal of 38,000
um2. The derivative's outline is 207.630 x 173.340 um (35,990.6 um2), at a
starting utilization of 52.9 %, and the flow takes it as a stated number, as
it does for the base.

Macros, pins and grid
~~~~~~~~~~~~~~~~~~~~~

The derivative has 11 macros. The six log banks keep their five columns in
the south arm. The fakeregfile_64x64 and the four fakeregfile_32x46 sit in
the upper arm against the notch, with the register files in two columns of
two. Stacked in one column, as the base stacks its pair, the lowest of four
would land at x 82.5 to 88.6 um, y 99.4 um, inside bank D0 and the RwD rows
above it, so both columns stay clear of D0 and the RwD rows.

Every pin stays on its edge and in its order:

- The notch-edge pins keep their places relative to the notch's corner, so
  they move east with the width.
- The west-edge pins keep their places, because the height does not change.
- The drain pins and drain_clk keep their places measured from the
  south-west corner.

No edge gets shorter and no edge gets more pins, so the densities of "Pins
per edge" hold. Because the clock pins, the divider gates and the drain keep
their places, the divided trees keep their reach from the gates.

The register-file grid of the north arm (M5 every 1.35 um, M6 and M7 every
2.7 um, tied to the core's M8) is extended over the new columns. The base's
worst IR point is already at the hold queue, 1.44 % (10.1 of 14 mV) at
1 GHz. The two added register files raise the upper arm's macro power from
5.625 to 9.375 mW at 1 GHz (4.5 to 7.5 mW at 800 MHz), and on the base's
straps that would scale the drop to about 12.5 to 16.8 mV. Static IR drop is
therefore checked at the floorplan, before placement, with the 1 GHz macro
power of the table in "IR drop" (35.625 mW for the 11 macros, 28.5 mW at
800 MHz), against the 2 % limit. It read 0.79 % there (0.68 % for the
base by the same check, long_reach_01), and sign-off reads 1.49 % at
800 MHz and 1.85 % at 1 GHz on the routed layout with the cells' power
(signoff_12), at the hold queue's register files.

Clock and timing budgets
~~~~~~~~~~~~~~~~~~~~~~~~

As in the base, one layout serves both grades. It is closed at 1 GHz and
signed off under the configuration of each grade. Three budgets grow with
the derivative:

.. list-table::
   :header-rows: 1

   * - path
     - base at SS
     - derivative
     - limit
   * - clk_core insertion
     - 331.1 ps
     - the far sinks about 12 um further, about 8 ps more
     - 350 ps
   * - match cycle at 1 GHz
     - the layout's worst path keeps +72.8 ps (revision 2, +72.2 ps in
       revision 1)
     - the 46-bit broadcast and the OR of the hits over 48 entries instead
       of 32
     - setup slack >= 0
   * - RwD hop to the ha_rwd registers
     - about 270 um, about 300 ps
     - about 12 um longer
     - setup slack >= 0

The decision stays in one cycle, so the request latency of four cycles
holds. Where a budget is missed, the levers are used in this order:

1. placement of the conflict table against the notch;
2. broadcast registers duplicated per group of entries, a change of the
   derivative's own RTL patch;
3. Vt choice within the 28 % SLVT share;
4. the clock tree's trunks.

The layout otherwise follows the base's rules: scan chains ordered by clock
leaf, spare groups on the 20 um reach lattice with ungated clocks and tie
pairs, one delay cell per short SRAM input, hold repair only where the
margin is missed, and a scripted ECO stage for the last fixes. One flow
builds both parts from settings of each part (outline, pins, macro count
and places, grid), and a change to the flow scripts must leave the base's
routed DEF equal to release_2_3's.

Behaviour and sources
~~~~~~~~~~~~~~~~~~~~~

The derivative carries metal revision 2's behaviour in its RTL: each ECC
count stops at 0xFFFF, and drain_poison is the logged poison OR the line's
uncorrectable flag OR its metadata parity error. New base layers have no
reason to keep a fault that metal already mends in the base. ID bits 31:4
hold the part identifier 0x0B15_E48 and METAL_REV is 1 in the derivative's
first layers, so ID reads 0x0B15_E481, from tie-cell pairs as in the base.
*Burgasa-BISE interface*, "Metal revisions", gives the behaviour of each
part and revision. Everything else at the ports is the base's.

rtl/ and tb/ stay equal to the lock, so make still rebuilds the base
database and metal revision 2 on it. The derivative is a copy of rtl/ and
tb/ in the build folder, to which make applies revision 2's patches from
``eco/`` and then the derivative's own patches
(``parts/long_reach/rtl.patch`` and ``tb.patch``), each without fuzz. The
RTL patch:

- renames the top module to ``bise_long_reach``, with no wrapper, so every
  instance name that the constraints, the flow and our scripts match stays
  as in the base;
- sets CT_DEPTH 48;
- makes the hold queue two banks of 64 entries, as above;
- sets the part identifier 0x0B15_E48 and METAL_REV 1;
- gives each macro clock pin a clock gate inside its SRAM wrapper (see
  "Macro clock gating and power").

A parametric edit of the released files would fail the lock, and a
generate block around the hold queue's pair would rename its instances and
change the base's routed DEF with the same logic.

The derivative is signed off under two configurations of its own, one per
grade, whose locked limits are the grade's limits with cells at most
120,000, die area at most 38,000 um2, and the goals
``bench_host20ns_bisnp_per_cycle`` at least 1.0 and
``bench_host32ns_bisnp_per_cycle`` at least 0.99 beside the base's goals.
Its hand-off views carry the cell name ``bise_long_reach``, so both parts
can stand in one library.

Macro clock gating and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 of the derivative draws 13.03 mW more than the base part at
800 MHz and 16.23 mW more at 1 GHz on sign-off's workload (TT, func mode),
and most of its power is in the 11 macros. The macro figures rest on the
kit's typical-only SRAM Liberty and are estimates.

.. list-table::
   :header-rows: 1

   * - workload power
     - 800 MHz (mW)
     - 1 GHz (mW)
   * - bise, release_2_3
     - 68.96
     - 85.90
   * - bise_long_reach, release_3_0
     - 81.99
     - 102.13
   * - its 11 macros
     - 65.15
     - 81.09
   * - of which the planning figures that sign-off adds for each instance
     - 28.5
     - 35.6
   * - of which from the Liberty views
     - about 36.6
     - about 45.5

Almost all of the Liberty share is clock-pin power. The views charge
1.345 pJ on each edge of a macro clock pin (its rise_power and fall_power),
whether or not the macro is accessed in that cycle, and in release 3.0
every macro clock pin hangs on an ungated branch of clk_core. The 16 pins
at two edges a cycle come to 34.4 mW at 800 MHz and 43.0 mW at 1 GHz, in
the workload and in an idle engine alike. We therefore give each macro
clock pin a clock gate that passes its edge only in the cycles in which
that port is enabled. The planning figures are fixed per instance and do
not change.

Gates and enables
^^^^^^^^^^^^^^^^^

The gates sit inside the SRAM wrappers of the derivative's copy of the
RTL, and the released rtl/ stays as it is. Each gate is the
``bise_clock_gate`` wrapper around the kit's latch-based ICG, which samples
its enable while the clock is low, like the block's other clock gates. Its
test enable is scan_en, so in shift every macro is clocked as before. The
wrappers gain a ``test_enable`` input and one clock enable per gate:

- ``bise_ram_256x128`` and ``bise_ram_256x64`` have one gate, ``u_gate``,
  at ``clk``, enabled by ``clock_enable``;
- ``bise_regfile_32x46`` and ``bise_regfile_64x64`` have ``u_write_gate``
  at ``wclk``, enabled by ``write_clock_enable``, and ``u_read_gate`` at
  ``rclk``, enabled by ``read_clock_enable``.

This gives 6 + 8 + 2 = 16 gates. Each gate enable is the net that drives
its port's enable, so by construction it is high in every cycle in which
the port is accessed.

.. list-table::
   :header-rows: 1

   * - wrapper instance
     - macro
     - pin, gate
     - gate enable
     - the same net drives
   * - ``u_log.g_data_bank[0..3].u_ram``, ``u_log.u_check_bank``,
       ``u_log.u_metadata_bank``
     - fakeram_256x128 (4), fakeram_256x64 (2)
     - clk, u_gate
     - bank_enable
     - ce_in
   * - ``u_bi.u_hold_queue.u_address``, ``u_fields`` (bank 0)
     - fakeregfile_32x46 (2)
     - wclk, u_write_gate
     - write_valid & ~allocate_index[5]
     - wen_in
   * -
     -
     - rclk, u_read_gate
     - select_valid & ~select_head[5]
     - ren_in
   * - ``u_bi.u_hold_queue.u_address_high``, ``u_fields_high`` (bank 1)
     - fakeregfile_32x46 (2)
     - wclk, u_write_gate
     - write_valid & allocate_index[5]
     - wen_in
   * -
     -
     - rclk, u_read_gate
     - select_valid & select_head[5]
     - ren_in
   * - ``u_bi.u_tracker.u_address``
     - fakeregfile_64x64
     - wclk, u_write_gate
     - alloc_valid
     - wen_in
   * -
     -
     - rclk, u_read_gate
     - issue_now
     - ren_in

bank_enable is a register of the log, high only in the cycles that use
the banks. In the hold queue, write_valid is the registered hold decision,
not the match stage's decision path, allocate_index comes from the
free-entry encoder, and bit 5 of an entry index picks the bank.

The gate's clock arrives ahead of the macro pin's by the gate's delay, so
each enable path loses that time. The clock-gating setup and hold checks of
the new enables are timed at SS at 1 GHz. The enables above are the fine
ones, and they are used because their paths keep their slack with the
earlier clock. Should a tracker enable lose it, the coarse enable is
epoch_open, which is high over every allocation and issue of an epoch (the
epoch closes only with the tracker idle and no snoop-filter read
outstanding) and low in idle. A coarse enable of "any entry valid or the
walker running" is not used. In a one-line region whose answer arrives
after every earlier line has retired, it is low when the line allocates
and issues, and both edges are lost (*Burgasa-BISE design review*, row P3).

Each macro does nothing while its enable is low. A fakeram with ce_in low
neither reads nor writes and rd_out holds, and a fakeregfile port with
wen_in or ren_in low is idle and rdata_out holds. Passing only the enabled
edges therefore changes nothing at the ports. The testbench and the
reference model do not change, equivalence compares the final netlist with
the patched RTL, the four-state check must see every gate latch known after
reset, and the scan shift check runs with the gates open in shift.

Clock tree and budgets
^^^^^^^^^^^^^^^^^^^^^^

Synthesis maps each gate to an ICGx2, which takes 86 to 89 ps into a 25 fF
macro pin at SS, against 34 to 44 ps for the macro's own clock buffer
(``clkbuf_macro_*``). Driving the pin, it would put the macro pins about
55 ps late, near 391 ps against the 350 ps limit, and would need about
41 ps more hold at FF at each of the 1,010 SRAM inputs (about 800 more hold
cells against 526 of room). The derivative's tree stage therefore handles a
gated macro pin as follows:

- its gate takes the place of the macro buffer, where that buffer stands
  (just outside the macro halo at the pin), and is sized up to ICGx5, the
  kit's strongest plain ICG;
- the gate-to-pin net is kept, and the gate's clock input is hung on the
  tree;
- gated macros hang their gates on the input net of their group's branch
  buffer, with no branch buffer, because behind it the gated pins came 20
  to 43 ps after release 3.0's at the tree stage.

The base's tree stage is unchanged, and its routed DEF stays equal to
release_2_3's. The clock report lists the arrival of each macro clock pin
at SS and FF against release 3.0's routed layout, whose arrivals are kept
as reference tables in ``flow/``, and counts the pins more than 5 ps apart.
The limits are those of "Clock insertion delay", "Skew" and "Hold":

.. list-table::
   :header-rows: 1

   * - figure
     - limit on the gated layout
     - release 3.0
   * - clk_core insertion at SS
     - at most 350 ps
     - 336.1 ps (13.9 ps of room), macro pins at 305 to 336 ps
   * - macro clock pin arrival at SS and FF
     - within 5 ps of release 3.0's (missed, see ``signoff/pending``)
     -
   * - skew within each clock and across every crossing pair, SRAM clocks
       included
     - at most 80 ps
     - 30.7 ps within clk_core, 24.4 ps worst pair at SS
   * - clock-gating setup and hold of the new enables, SS, 1 GHz
     - slack at least 0
     -
   * - hold slack at FF
     - at least +5.0 ps
     - +5.0 ps
   * - cells for hold
     - at most 3,157
     - 2,631
   * - static IR drop
     - at most 2 %
     - 1.49 % at 800 MHz, 1.85 % at 1 GHz
   * - spare reach
     - every placed register and logic cell within 20 um of a group
     - met

The planning figures are fixed, so the gating moves the static drop
little.

Idle power
^^^^^^^^^^

An idle engine is defined as:

- the clocks at the grade's periods and every reset released;
- the registers written as software writes them before an epoch
  (REGION_BASE_LO, REGION_BASE_HI, REGION_LINES, and CTRL with START
  clear), and no epoch started;
- no traffic on any channel, with every valid input, reg_req and
  m2s_birsp_pending low;
- every neighbour ready, and scan_mode and scan_en low.

The idle stimulus (``scripts/idle_tb.sv``, outside the locked testbench)
resets every domain, writes and reads back these registers, waits 64 core
cycles and then holds the state for a window of 2,000 core cycles. It fails
where a valid output or reg_ack rises in the window, or where the window
does not hold 2,000 clk_core, 1,000 drain_clk and 500 reg_clk edges.

Idle power is the window's activity on the final netlist, reported by group
(macros, clock network, registers, combinational, hold cells and spare
cells) at both grades, with the same tool, corner, parasitics and loads as
sign-off's power check. The planning figures stand for access power, so the
idle figure counts each of them at its macro's measured access rate, the
share of the window's cycles in which ce_in, wen_in or ren_in is high. With
no macro enabled that is none, and the report says so. Idle power is
measured first on the release 3.0 layout, which gives the figures to beat,
and then on the gated layout.

Targets
^^^^^^^

.. list-table::
   :header-rows: 1

   * - target
     - 800 MHz
     - 1 GHz
   * - sign-off's workload power (power_mw), at most the base part's
     - 68.96 mW
     - 85.90 mW
   * - macro clock edges in the idle window
     - none
     - none
   * - idle power, in total and in the macro and clock-network groups
     - below release 3.0's
     - below release 3.0's
   * - idle power of the registers, combinational, hold-cell and spare
       groups
     - reported with the change, no bound
     - reported with the change, no bound

Every other target stays as in release 3.0. To reach the workload target
the derivative must shed 13.03 mW at 800 MHz and 16.23 mW at 1 GHz. The
hold queue's eight clock pins alone draw 8 x 2 x 1.345 pJ a cycle, which is
17.2 mW at 800 MHz and 21.5 mW at 1 GHz. The workload holds requests in 3
to 4 % of its cycles, so gated they draw under 0.5 mW, and the log banks
and the tracker add to the saving. The register group keeps its registers
and the combinational group gains the gates, so those two and the small
groups get no bound. After the macros, the largest idle group is named in
the record with its lever, and it is gated where the RTL already holds it
idle by an enable and the measured saving exceeds 1 mW.

Gating check
^^^^^^^^^^^^

Our gating check runs the workload, the bench's release run (which fills
the hold queue's upper bank, idle in the workload) and the idle stimulus on
the patched RTL and on the final netlist of each grade. At each of the 16 macro clock pins,
with scan_en low, it checks that:

1. the pin has an edge in every cycle in which its own gate enable is high,
   and in no other;
2. the gate enable is high in every cycle in which the port's enable
   (ce_in, wen_in or ren_in) is high;
3. no macro clock pin has an edge in the idle window.

A pin is checked against its own gate's enable and not against the port's,
since a correct coarse-gated pin has edges in cycles with no access. The
check must be seen to fail with a gate forced open, with one forced closed,
and with a coarse enable that misses an access. A gate forced open changes
nothing at the ports, so the testbench cannot catch it and this check does.
Where sign-off's mutant check reports such a mutant as surviving, the
record says so.

Revision 3 of bise
------------------

Revision 3 is an all-layer stepping of ``bise``. It has new masks on every
layer and keeps the base's outline and pins, so it drops into the base's
place on the chip. It carries metal revision 2's
behaviour in its RTL, gates each of its 12 macro clock pins by access as
bise_long_reach does, and has a full set of spare groups again. In every
respect that this section does not name, revision 3 follows the rest of this
specification as release 2.2's layout does.

Release 3.1 signed off bise_long_reach with its 16 macro clock pins gated,
at 58.53 mW (800 MHz) and 72.79 mW (1 GHz) on the workload and 8.40 /
10.13 mW idle, with 11 macros and 15,302 registers. The base part has 9
macros and 13,328 registers but still draws 68.96 / 85.90 mW (release_2_3),
53.30 / 66.33 mW of it in the macros, because its 12 macro clock pins edge
in every cycle. Its revision 2 mends two faults in metal on 8 of the spares
of release 2.2's layers, which keep 1,199 free spares for later fixes.

Changes from release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~

Against release 2.2's layers, revision 3 changes four things:

- Behaviour. The two fixes that revision 2 makes in metal on 8 spares are
  in the RTL. Each ECC count stops at 0xFFFF, and drain_poison is the logged
  poison OR the line's uncorrectable flag OR its metadata parity error (see
  "Metal revision 2"). Every other port behaves as in release 2.2.
- ID. Bits 3:0 now hold the part's revision, and the tie pairs give 3, so
  the ID reads 0x0B15_E003. Bits 31:4 still name bise. *Burgasa-BISE
  interface*, "Metal revisions", allocates the values.
- Macro clocks. Each of the 12 macro clock pins gets a clock gate of its
  own (see "Macro clock gates").
- Spares. A full set of spare groups is placed again by the rules of "Spare
  cells and metal revision", on the 20 um reach lattice with its denser
  strips, with clk_mem groups along the drain and a clk_reg group among the
  register logic, and with the four tie-cell pairs of the revision field.
  A divided clock that no lattice point qualifies for, with a quarter of
  the registers within reach on that clock, takes the point with the most
  of its registers within reach, so revision 3 keeps its clk_reg group.
  The groups of the new layout are listed in its spare map
  (``views/rev3/bise_spares.csv``).

The top module stays ``bise``, so every view carries the base's cell name.
The outline stays 190.350 x 173.340 um with the 90.180 x 51.030 um notch,
and every pin, the macro places and the power grid stay as in release 2.2.
The layout uses the base's flow and settings, with scan chains ordered by
clock leaf, one delay cell per short SRAM input, hold repair only where the
margin is missed and the scripted ECO stage for the last fixes. The hand-off
LEF must equal the base's in size, pin names, directions, layers and
shapes, so that the chip's top-level routing does not change. Only the
obstructions may differ.

The released rtl/ and tb/, revision 2's patches and the derivative's patches
stay as they are. Release 4.0 (commit 076cb55) builds the base's, revision
2's and the derivative's layouts with DEFs and masks equal to release_2_3's
and release_3_1's, and revision 3's. Revision 3 is a copy of the released sources in the build folder, to which
make applies revision 2's patches from ``eco/`` and then revision 3's own
(``parts/rev3/rtl.patch`` and ``tb.patch``), each without fuzz. The bench
patch changes only the expected ID, so the bench is revision 2's and its
figures compare.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each gate is a ``bise_clock_gate`` inside the SRAM wrapper, as in the
derivative, with scan_en on its test_enable. In shift every gate is open and
every macro is clocked as in release 2.2.

.. list-table::
   :header-rows: 1

   * - macro instance
     - pin
     - gate instance
     - enable
   * - ``u_log.g_data_bank[0..3].u_ram.u_macro``
     - clk
     - ``u_log.g_data_bank[0..3].u_ram.u_gate``
     - bank_enable
   * - ``u_log.u_check_bank.u_macro``
     - clk
     - ``u_log.u_check_bank.u_gate``
     - bank_enable
   * - ``u_log.u_metadata_bank.u_macro``
     - clk
     - ``u_log.u_metadata_bank.u_gate``
     - bank_enable
   * - ``u_bi.u_hold_queue.u_address.u_macro``
     - wclk
     - ``u_bi.u_hold_queue.u_address.u_write_gate``
     - write_valid
   * -
     - rclk
     - ``u_bi.u_hold_queue.u_address.u_read_gate``
     - select_valid
   * - ``u_bi.u_hold_queue.u_fields.u_macro``
     - wclk
     - ``u_bi.u_hold_queue.u_fields.u_write_gate``
     - write_valid
   * -
     - rclk
     - ``u_bi.u_hold_queue.u_fields.u_read_gate``
     - select_valid
   * - ``u_bi.u_tracker.u_address.u_macro``
     - wclk
     - ``u_bi.u_tracker.u_address.u_write_gate``
     - alloc_valid
   * -
     - rclk
     - ``u_bi.u_tracker.u_address.u_read_gate``
     - issue_now

The base's hold queue has one bank, so its enables carry no bank bit. Each
enable is the net that drives its port's own enable, and it covers every
access for the reason given in "Gates and enables" of "Macro clock gating
and power". Every enable comes from a register.

Clock tree
~~~~~~~~~~

The tree stage takes the arrangement that release 3.1 chose. Each gate is
an ICGx5 on the input net of its macro branch buffer, placed where that
buffer stood, with the gate-to-pin net kept and the gate's clock input hung
on the tree. Revision 3 sets no target on the arrival of a single macro pin,
since release 3.1 showed that the tree under the gates moves by about 10 ps
with each placement (runs/power_01.rst). The clock report lists each macro
pin's arrival at SS and FF, and the figures below are measured at the tree
stage, before routing, and again in sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 2.2 layout (signoff_08)
   * - clk_core insertion at SS
     - at most 350 ps
     - 331.1 ps (18.9 ps of room)
   * - clk_mem and clk_reg insertion at SS
     - at most 420 ps
     - 336.3 and 310.6 ps
   * - skew within each clock, macro pins counted
     - at most 80 ps
     - 33.4 / 30.5 / 9.3 ps (clk_core / clk_mem / clk_reg) at SS
   * - every crossing pair, SRAM clocks included
     - at most 80 ps
     - 29.2 ps at SS, 19.7 ps at FF
   * - hold slack at FF
     - at least +7.2 ps in sign-off
     - +7.2 ps
   * - clock-gating setup and hold of the 12 enables, SS, 1 GHz
     - slack at least 0
     -

The gate's clock arrives ahead of the macro pin's, so each enable path
loses the gate's delay. Of the 12 enables the tracker's read gate is timed
first, since it had the least setup slack on the derivative (212 ps).

Hold-cell budget
~~~~~~~~~~~~~~~~

The gates stand where the buffers stood, so the hold need at the SRAM inputs
moves with each pin's arrival at FF. Release 2.2's layout keeps 54 hold
cells of room under its bar (2,696 of 2,750), and that count rests on the
tree its spares happened to give: 3,017 without spares and 2,682 to 2,990
over eight tree variants (runs/spares_01.rst). The derivative's gated
layouts needed 455 and then 286 cells more than its ungated one, mostly at
input ports, and 286 more on the base would give about 2,982. We therefore
budget the hold cells by endpoint class before layout, each class with a
reserve and a lever:

.. list-table::
   :header-rows: 1

   * - endpoint class
     - release 2.2 layout
     - budget
     - reserve
     - lever
   * - SRAM data and address inputs
     - 929
     - 950
     - 21
     - the one delay cell per short SRAM input is sized to its need, and the
       gate stands beside the pins where the buffer stood
   * - scan hops
     - 471
     - 475
     - 4
     - the chains are ordered again by clock leaf after the tree is built
   * - input ports
     - 862
     - 880
     - 18
     - one delay cell between the port and its port buffer serves every
       endpoint of the port
   * - register to register
     - 419
     - 430
     - 11
     - repair only where the margin is missed, and no new gated register
       branch unless its power saving pays for its hold cells
   * - other (output ports, scan enables, mixed)
     - 15
     - 15
     - 0
     -
   * - all
     - 2,696
     - 2,750
     - 54
     -

``make rev3-hold-report`` counts the cells by class and by the stage that
added them, so the classes are read at the tree stage and on the routed
layout. ``make rev3-checks`` fails where the total exceeds 2,750. Hold at FF
in sign-off stays at least +7.2 ps, release 2.3's figure.

Register gating
~~~~~~~~~~~~~~~

After the macros, a register group is gated only where the RTL already
holds it by an enable and its measured idle saving exceeds 1 mW at 800 MHz.
The hold cells that its new gated branch costs count against the budget
above. The hold queue's list registers are measured first. They are about
550 flops at 32 entries, and the derivative's 1,073 saved 1.50 mW at
800 MHz and 1.88 mW at 1 GHz, so about 0.77 / 0.96 mW is expected here,
under the bar. The decision is recorded in run listgate_01.

Workload power
~~~~~~~~~~~~~~

Sign-off adds each macro's planning figure whatever its activity, 25.5 mW
at 800 MHz and 31.9 mW at 1 GHz for the base's nine macros (see "IR drop"),
so gating saves only the share from the Liberty views. That share is almost
all clock-pin power. At 1.345 pJ on each edge, the 12 ungated pins draw
25.8 mW at 800 MHz and 32.3 mW at 1 GHz. The macro figures rest on the
kit's typical-only SRAM Liberty and are estimates.

.. list-table::
   :header-rows: 1

   * - workload power
     - 800 MHz (mW)
     - 1 GHz (mW)
   * - bise, release_2_3
     - 68.96
     - 85.90
   * - its nine macros
     - 53.30
     - 66.33
   * - bise_long_reach, release_3_1
     - 58.53
     - 72.79
   * - revision 3, estimate from the derivative's measured change
     - about 55
     - about 68
   * - revision 3, recomputed from the derivative's enable rates on the
       base's 12 clock pins
     - 54.9
     - 68.4
   * - target for revision 3 (goal on power_mw)
     - at most 58.53
     - at most 72.79

The target is the derivative's release 3.1 figure, which a part with fewer
macros, registers and macro clock pins must meet on the same workload. It is a goal on
sign-off's power_mw in revision 3's two configurations. A figure more than
2 mW above the estimate is explained in its run record.

Idle bounds
~~~~~~~~~~~

The idle engine, its stimulus and the idle power script are the
derivative's (see "Idle power" of "Macro clock gating and power"). Idle
power is our own figure, not a figure of the sign-off run, so a goal on it
in a sign-off configuration would bound nothing. Its bounds therefore live
in the idle script that make signoff runs on revision 3's final netlist at
both grades (``make rev3-idle-power``), which fails where:

- a macro clock pin has an edge in the idle window;
- the total, the macro group or the clock-network group is not below
  release 2.3's;
- the total exceeds 8.40 mW at 800 MHz or 10.13 mW at 1 GHz, the
  derivative's release 3.1 figures.

The reference is release 2.3's table, written on release 2.3's layout by
the same script and committed as ``flow/idle_power_release_2_3.txt``:

.. list-table::
   :header-rows: 1

   * - idle power, TT
     - release 2.3, 800 MHz (mW)
     - release 2.3, 1 GHz (mW)
     - bound for revision 3
   * - macros (estimate)
     - 26.98
     - 33.44
     - below release 2.3's
   * - clock network
     - 2.65
     - 3.31
     - below release 2.3's
   * - registers
     - 4.35
     - 5.43
     - reported with the change
   * - combinational
     - 0.02
     - 0.02
     - reported with the change
   * - hold cells
     - 0.00
     - 0.00
     - reported with the change
   * - spare cells
     - 0.13
     - 0.16
     - reported with the change
   * - total
     - 34.13
     - 42.36
     - below release 2.3's, and at most 8.40 / 10.13

We expect about 7.5 mW at 800 MHz and 9.1 mW at 1 GHz. Nearly all of
release 2.3's idle macro power is the 12 pins' clock-pin power, which the
gates remove.

Checks of revision 3
~~~~~~~~~~~~~~~~~~~~

- The gating check of "Gating check" runs on revision 3 at all 12 macro
  clock pins, on the patched RTL in CI and on the final netlists of both
  grades in make signoff. It must be seen to fail with a gate forced open
  and with one forced closed (run gating_02).
- The drop-in check (``make rev3-dropin``) compares the hand-off LEF with
  the base's committed one in size, pin names, directions, layers and
  shapes, and lets the obstructions differ. It must be seen to fail on a
  moved pin.
- The base's own checks run on revision 3's layout with the base's bars.
  These are the four-state check, the scan shift check with the gates open
  in shift, the hold-cell count, the spare reach, the floorplan check, the
  clock report and the static drop at the floorplan.
- Revision 3 is signed off under two configurations of its own, one per
  grade, whose locked limits equal the grade's (cells at most 100,000, die
  area at most 35,000 um2 and the rate goals). The power goal is ours, in
  the configurations, not in the lock.

Run time
~~~~~~~~

CI took 18.3 minutes at release 3.1. Revision 3's function checks, its flow
through global placement, its equivalence check and its early sign-off add
about 7 minutes, about 25 against the aim of 20. make signoff took 166
minutes with six configurations and comes to about 225 with eight. The
parts' chains therefore run side by side in CI and in make signoff, within
15 cores and 48 GiB, and the measured times go in the run records. If CI
still takes more than about 20 minutes, the released parts, whose sources
are locked, keep lock, design and bench in CI, and their flow through
placement moves to make signoff.

Revision 4 of bise and revision 2 of bise_long_reach
----------------------------------------------------

Revision 4 of bise and revision 2 of bise_long_reach are all-layer steppings
of revision 3 and of bise_long_reach's first layers. Each mends the same five
faults of the shared RTL, which every earlier revision of both parts has
(*Burgasa-BISE interface*, "Metal revisions", lists them):

- CTRL.SNP_OPCODE resets to BISnpInv (4'h2), in both reset branches.
- A request that hits a retired line's entry closes the input until the
  entry is freed (see "Units and pipeline"), and the walker enters a line
  as soon as no entry of the last epoch holds that line, where it waited for
  the whole table to empty before the first line of an epoch.
- The drain and register domains sample their reset pins on clk_core as
  well, and a domain whose reset is released after the first clk_core edge
  that samples rst_core_n high stays in reset (see "Resets").
- A register request sampled while the register domain is in reset is
  cleared, so the take at the end edge never acts on it.
- The divider counters and gate enables take the gate reset, which asserts
  at a clk_core edge (see "Clocking and modes").

The walker's compare of its next line against every entry is the only
logic of any size that the mends add: synthesis gives 47,146 cells for
revision 4 against 44,288 for revision 3, and 57,487 for bise_long_reach
revision 2. Every other unit, the ID's part field, the outline, pins,
macro places, grid and flow settings stay those of revision 3 and of
bise_long_reach, apart from these: revision 4's shift-stage hold margin of
10 ps (5 ps left one input 0.1 ps short after routing), its ECO stage's slew
target of 300 ps (three flops read 323.8 ps in sign-off) and its ECO stage's
hold margin of 11.5 ps (sign-off reads hold at FF about 3.5 ps worse than
that stage's extraction); and bise_long_reach revision 2's leaf slew aim of
45 ps for the tree builder (its tree is one level shallower than with the
builder's own 37.5 ps, which keeps clk_core insertion under 350 ps and the
idle clock network under release 3.0's; its leaves carry more, so the macro
pins, hung ahead of them, arrive 23 to 39 ps before the registers' mean at
SS, with the worst crossing pair at 59.2 ps against the 80 ps limit), its
ECO stage's slew target of 300 ps, as revision 4's, two delay buffers ahead
of each forwarded clock port and the same 10 ps shift-stage margin. The
ID's revision field is 4 and 2. The core reset synchronizer has three
stages in both parts, so the release takes one core edge more from the pin.

Each part is a copy of the released sources in the build folder, to which
make applies revision 2's patches, the part's released patches and then its
new ones (``parts/rev4/`` and ``parts/long_reach_rev2/``, RTL and bench),
each without fuzz. The bench patches set the expected ID and BISnpInv's
value, add a test for each of the first four faults and two more for
mutants of the mended logic that the first runs let survive. A zero-delay run
cannot show the fifth, so ``make gate-enables`` checks that no input port
reaches either divider gate enable through logic or through a register's
asynchronous set or clear pin. It fails on revision 3's netlist with
rst_core_n and scan_mode, and runs on the synthesized netlist in CI and on
the final one in ``make signoff``.

The sign-off configurations are ``bise_rev4`` and ``bise_long_reach_rev2``
with their 1 GHz twins. Their locked limits files equal revision 3's and
bise_long_reach's.

Verification plan
-----------------

This specification, the interface document and a reference model come before
the RTL. The self-checking testbench is written from these two documents,
independently of the RTL, and checks every port against the reference model.
Its neighbour models stand in for the link layer, the home agent, the snoop
filter, the DRAM front end and the management bus. In the sustained workload
the snoop filter answers 3 cycles after each sf_req transfer and the hosts
answer each BISnp 12 cycles after its transfer. The other runs keep these
latencies unless their row below says otherwise, and the runs with background
traffic draw the ready patterns of the neighbours at random.

In the runs whose row says so, some owners hold the snooped line modified and
answer as the host rule of the interface asks. Such an owner sends MemWr on
m2s_rwd 1 to 8 cycles after the BISnp, ahead of its other RwD, and its BIRspI
1 to 8 cycles after the home agent has completed that MemWr. The bench's home
agent completes it 2 to 20 cycles after accepting it on ha_rwd. An owner with
its own request to the line outstanding answers with BIConflict as before and
writes nothing back. Every such writeback must leave on ha_rwd, must be certain
to be logged at its transfer, must drain with its address, host, epoch and
data, and must come before its BIRspI. The line cannot retire before that
BIRspI, so a line that drains with the epoch in which it was snooped shows
that the epoch closed after the MemWr was logged.

Bench runs
~~~~~~~~~~

The testbench has twelve runs, named by their plusargs. In all of them the
monitors also check that a payload holds until its transfer, that drain and
register outputs change only at drain_clk and reg_clk edges, that both
divided clocks start in phase after each rst_core_n, that no control output
is unknown after reset and that scan_out stays low. The SRAM models count
each bank's enabled edges and writes, and from these the monitors check the
banks' enable rule of "Log and drain" in every run:

- all six banks are enabled and written at the same edges, and no chip or
  write enable is unknown at an edge;
- every line transferred on the drain port was read, and from a point where
  the log was empty no line is read before it is written, unless a drain
  reset came after that point;
- once every accepted RwD has been forwarded and every logged line drained
  for more than four core cycles, no bank is enabled and the banks have
  written exactly the lines drained;
- the banks are read at most four lines ahead of the drain port, each drain
  reset repeats only the reads that it found ahead (at most four), and with
  nothing left to drain every read has been transferred or repeated.

The monitors also check the end
of every reset as the interface document, section "Reset effects", states
it. After rst_core_n the ports stay idle up to the edge where it ends, and in
the next cycle the engine offers nothing and takes every input offered.
reg_ack and drain_valid stay low from the edge after their synchronized reset
acts to the edge after it ends, and no ack comes sooner than two reg_clk
edges after its request was first sampled out of reset. A drain reset that
ends with a line in the log banks must offer it at the third drain_clk edge
after the end and not before. The table gives what
each run adds to that.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
     - findings
   * - test=workload
     - A 1,100-line epoch at the latencies above, in which each host owns
       each line with a chance of 40 in 256 and holds it modified with a
       chance of 64 in 256. Requests come in half of the
       cycles, mostly to lines outside the region, a MemWr into the region
       is offered in each cycle, and random BIConflicts come in between. The
       drain is held off until just before the measuring window, so that the
       log fills, and then runs at full rate. Over 2,048 cycles from 128 cycles after the first BISnp the
       epoch must stay open while STATUS and the counters are polled, and
       the run prints ``FIGURE bisnp_per_cycle``,
       ``FIGURE writebacks_per_cycle`` and
       ``FIGURE drain_lines_per_mem_cycle``. Its activity is used for the
       power estimate.

       The writebacks of modified owners are the engine's main case, so they
       are part of the measured traffic. They take the place of independent
       MemWr on m2s_rwd, which is limited by the log to one logged line every
       two cycles either way, so the logged and drained figures keep their
       meaning. About 0.25 answers per cycle need half of that rate, and a
       line with a modified owner keeps its entry longer, but at 2.5 owners
       per line the table still turns over fast enough for one BISnp per
       cycle. In seeds 1 to 20 about half of the 1,024 lines logged in the
       window are answers and the figures stay at 1.000, 0.500 and 1.000. The
       run fails unless at least a quarter of those lines are answers. The
       answers share m2s_birsp, so most BIRsp reach the engine 12 to 23
       cycles after their BISnp instead of 12 or 13, and those after a
       writeback up to about 50. Because answers go on until the epoch
       closes, the run logs about 150 lines more than it did without them
       (1,232 at seed 1), which the power estimate sees.
     - R13
   * - test=resets
     - Background traffic on all channels with random ready patterns, in
       which each reset is asserted alone from a random core phase and the
       ports of its domain are offered a transfer at the edge where it ends
       and in the cycle after. rst_reg_n (3 clk_reg cycles) falls as a
       register read is raised, after region writes and an ignored START.
       The read must get no ack, is presented again in the last cycle of the
       reset and must complete once with the right count, and the register
       domain must come back at its reset values while the epoch goes on.
       rst_mem_n (6 clk_mem cycles) falls while lines wait in the drain and
       ends with drain_ready high. rst_core_n (5 clk_core cycles) falls with
       BISnp outstanding, whose answers the hosts keep back, and every
       neighbour is ready across its end. A request, an RwD, a BIConflict and
       a late BIRsp wait during it and must be taken in the first cycle
       after it, the request on ha_req from the third edge after and the
       BIRsp discarded, and a register read issued during the reset must be
       taken after it. Once m2s_birsp_pending has fallen, a new epoch must
       run to its close.
     - R11, case 3, case 4, case 5
   * - test=reset_min
     - 32 rounds of traffic at random rates, with host latencies of 6 to 20
       cycles and short epochs. Each round asserts rst_core_n, rst_mem_n,
       rst_reg_n or all three at once, each for 2 cycles of its own clock,
       from one of the eight core cycles after a clk_reg edge, so that each
       kind of reset meets each phase. Drain resets come with the drain
       stopped or at 60 % and end with drain_ready high, and REGION_LINES
       is written before register resets. A register read raised as
       rst_reg_n falls is dropped and presented again in the last cycle of
       the reset, the first after it or the second, by phase. Block resets
       end with every neighbour ready, and a request, an RwD, a BIConflict
       and, where one is on its way, a late BIRsp offered across the end.
       LINES, EPOCH and CTRL are read after each reset, and the engine must
       end quiet with the log drained.
     - R11, case 5
   * - test=clock_ratio
     - Six block resets of 2 to 9 cycles from random points of a clk_core
       cycle, after each of which drain_clk and reg_clk must start together and
       rise on each second and each fourth clk_core edge. A burst of 64 logged
       lines then drains at full rate with a line at each drain_clk edge while
       lines wait, and CNT_DRAINED, CNT_LOGGED and EPOCH are read back to back
       on clk_reg while the counters move. CNT_DRAINED must not go back. LOG_EN
       is cleared and set again while writebacks stream.
     - R3, R6
   * - test=full
     - Forty lines whose owners hold back their answers. The walker must read
       CT_DEPTH lines and stop with the conflict table full, and of 40 requests
       to five walked lines the hold queue must take 32 while the rest wait. A
       BIConflict from an owner with held requests, behind the full hold queue,
       must be acknowledged before any held request leaves. A second epoch
       fills the log with the drain stopped. At most two RwD may be taken
       beyond 256 logged lines, and STATUS must show LOG_FULL. The log then
       wraps twice under further writebacks, and each drained line is checked.
       Last, two epochs of 1,300 lines with one owner each, under requests to
       lines outside the region in half of the cycles, measure the BISnp
       rate with hosts that answer in a fixed 16 ns and 20 ns, converted to
       cycles at the run's clk_core period, over 1,024 cycles from 128
       cycles after the first BISnp. Each rate must reach the formula of
       "Conflict-table depth" less 0.01. The run prints
       ``FIGURE host16ns_bisnp_per_cycle`` and
       ``FIGURE host20ns_bisnp_per_cycle`` beside the formula's value
       (``host16ns_bisnp_formula``) and the host's cycles
       (``host16ns_reply_cycles``).
     - R1, R7, R13
   * - test=release
     - Eight epochs of 48 lines with a request in each cycle, a quarter of
       them to the line the walker read last, and the rest split between the
       first lines of the region and lines outside it. Every third line has
       no owner, so empty retires fall between lines with held requests, and
       hosts answer after 12 or 30 cycles. While the home agent is always
       ready, m2s_req_ready may not be low two cycles running while a
       request is offered and the hold queue has room, so inputs and
       releases alternate. After each close a request to each line of the
       region must miss. Release chains then hold eight requests on each of
       four lines, answer each line alone while the home agent stalls, and
       send requests after the last release has left and after the entry
       must be free. CNT_HELD must grow by the held requests alone, and at
       least 500 misses must have been timed, each on ha_req from the third
       edge after its transfer. From the fifth epoch through the chains
       the snoop filter answers each read up to 100 cycles after it is due,
       half of them at once so that waiting answers go back to back, and
       holds sf_req_ready low for 1 to 60 cycles at random, and every line
       of each closed region must have been read and answered. The first
       four epochs keep 3 cycles. The alternation check counts against the
       hold queue every request that may be held, which includes requests
       to lines entered ahead of a waiting read, so it stays on in the fifth
       and sixth epochs, and it must judge at least 20 refused input cycles
       there.
     - R5, case 2
   * - test=birsp_errors
     - Unexpected BIRsp while the expected answers are held back: a BIRspS,
       a repeated BIRspI after its line has retired, a second BIRspI from a
       host whose bit is already clear, and a BIRspI with the previous
       generation of a reused tracker entry. Each must set BIRSP_ERR and
       change nothing else, and the bit stays set until it is written with
       one. A snoop-filter answer with the wrong address must set SF_ERR.
     - R8
   * - test=drain_reset
     - An epoch of 32 lines held open by their owner. In twelve rounds, twelve
       lines are logged with the drain stopped and rst_mem_n falls near a
       drain_clk edge, in either phase of clk_mem, for 2 clk_mem cycles in one
       round of three and 2 to 6 in the others. In odd rounds the drain and the
       writebacks keep moving at half rate through the reset. The reset must
       clear the drain output stage, and each logged line must drain once and
       in order, with the core state unchanged. The first line after each
       of the twelve resets must be timed, and the resets must repeat some
       reads (38 to 46 over seeds 1 to 20 at both grades, in both
       simulators, four after most resets).
     - R11, case 3, case 5
   * - test=ecc
     - ECC_INJECT is tried first. SINGLE and DOUBLE on random data and on
       all-zero, all-one and alternating patterns must give corrected and
       uncorrectable lines, an unlogged RwD must leave the injection armed, and
       with both bits set DOUBLE is applied and both clear. The stored-bit
       sweep follows. Every bit of each (72,64) word, check bits included, and
       every metadata bit takes a single error, and double errors are placed
       within one word and across the words of a line, alone and beside single
       errors, before 16 lines of random errors that wait in the drain. The
       SRAM models apply a flip mask armed by the bench to the next word they
       store, and the banks are told apart by the words of a clean first line,
       so the run works on the RTL and on netlists. Each line is checked at the
       drain for data and flags, and CNT_ECC must rise by exactly the corrected
       and uncorrectable lines. test=ecc_bits runs the sweep alone.
     -
   * - test=review_cases
     - The cases of the second review in turn. A host whose requests to four
       lines complete only after 250 to 400 cycles is snooped for them and
       answers with BIConflict, while another host sends BIConflict for lines
       it has no request to. Each ack must follow its fence answer and the
       earlier completions of its line, and the acks must leave in arrival
       order. With the snoop filter answering after 20 cycles, an empty vector
       arrives with three requests held, and a fourth request follows the
       retire. Two drain resets fall with lines in every drain stage.
       rst_core_n falls for 3 cycles with twelve BIRsp kept back, which arrive
       afterwards while m2s_birsp_pending is high. A START in that time must be
       ignored, and the next epoch must run normally. Eight resets at minimum
       length, alternately rst_mem_n and rst_reg_n, fall in mid-traffic. Last,
       of writebacks to an unwalked line, a retired line, the lines just
       outside the region, a non-MemWr, a MemWr with LOG_EN clear and a MemWr
       after the close, only the first two may be logged.

       host_answers_before_writeback follows, in three two-line epochs. With
       host 1 holding B modified and its MemWr completed 60 to 80 cycles
       after ha_rwd, STATUS must show the epoch open while host 1 waits, and
       B must drain with its epoch. In the replay, host 1's BIRspI is
       transferred first and the MemWr only after the close, and it must
       reach ha_rwd unlogged, with CNT_LOGGED unchanged. With A still waiting
       for host 2, a MemWr to B after B retired must be logged.

       Four more two-line epochs time a MemWr against the close. It follows
       the BIRspI that retires the last line by 1 to 4 core cycles, and it
       must drain and count in CNT_LOGGED after 1 or 2 cycles and must not
       after 3 or 4.
     - R1, case 1, case 2, case 3, case 4, case 5, case 6
   * - test=walk_race
     - Requests to a line around its snoop-filter read. In sixteen one-line
       epochs, one to three misses to the line wait at a stalled home agent
       when START is written, and the read must wait until they have been
       accepted, so that their hosts are snooped. These epochs put the line in
       each slot of the walker's read queue. In 24 more epochs of one or three
       lines, requests go to the line in most cycles, with ready gaps on sf_req
       and ha_req, and requests must have fallen at each offset from 6 cycles
       before to 6 cycles after the read.
     - R2
   * - test=registers
     - Reset values are read, with STATUS at 00000004. Unmapped addresses must
       give reg_err, byte address bits 1:0 are ignored, and patterns are
       written to the region registers, ECC_INJECT and CTRL and read back.
       Writes to ID, EPOCH, STATUS and the counters are ignored apart from W1C
       on the sticky bits. An empty region closes at once. START during an open
       epoch is ignored and sets START_IGNORED, and region writes during an
       epoch wait for the next one. A new SNP_OPCODE, written between
       epochs, applies to every BISnp queued after the write's ack, and 24
       accesses run back to back. Last, six accesses raised as
       rst_reg_n falls for 2 or 3 clk_reg cycles are dropped and presented
       again in the last cycle of the reset, the first after it or the
       second. Writes of REGION_LINES, REGION_BASE_LO and ECC_INJECT must
       then read back, and CTRL must read 00000022.
     -

All counterexamples of the protocol models are replayed in these runs, as
listed under Counterexamples as bench cases. The testbench also runs
on the synthesized and the final netlists, from random start states and from
all ones, and the resets are tested there from those starts.

Revision 2 checks
~~~~~~~~~~~~~~~~~

The bench of metal revision 2 is the released testbench with a patch kept
beside the RTL patch in ``eco/``, and make applies both to the same copy. It
keeps the twelve runs and their names. The model expects the revision's
drain_poison for every drained line in every run, and CNT_ECC counts that
stop at 0xFFFF at every register read. Three revision 1 expectations are
changed in the patch: the ID constant, the poison of a line with a stored
error, and the 16-bit wrap of CNT_ECC.

.. list-table::
   :header-rows: 1

   * - behaviour of revision 2
     - checked by
   * - ID reads 0x0B15_E002, with block identifier 0x0B15_E00 and METAL_REV 2
     - test=registers (both fields), and the model at every ID read of every
       run
   * - a line with a double-bit error leaves with drain_poison and
       drain_ecc_uncorrectable set
     - test=ecc: a double error in one word's data bits, in data and check
       bits, and beside a corrected word, each logged clean, and one logged
       poisoned. The model also expects it for the ECC_INJECT DOUBLE lines and
       the stored-bit sweep.
   * - a line with a metadata parity error leaves with drain_poison and
       drain_meta_error set
     - test=ecc: one flipped stored bit in the address, host, epoch and parity
       fields of a clean line, and beside a corrected and a double error. The
       sweep flips each of the 64 metadata bits once.
   * - a poisoned line whose stored poison bit flips still leaves poisoned
     - test=ecc: the stored poison bit flipped in a line logged poisoned, and
       in a line logged clean
   * - a line with only corrected errors, or none, leaves with its logged
       poison
     - test=ecc: a clean line and lines with one corrected data or check bit,
       each logged clean and logged poisoned
   * - each ECC count rises by exactly the lines drained with its error, and
       CNT_LOGGED and CNT_DRAINED by every line
     - test=ecc, over the sweep and the lines above. The bench can't reach
       0xFFFF, which needs 65,535 error lines.
   * - each ECC count stops at 0xFFFF, exactly from 0xFFFE, while the other
       count and the seven event counters go on, and rst_core_n clears them
     - the counter unit bench
   * - the seven event counters still wrap
     - the counter unit bench, from a preset value

In test=ecc the 18 lines with chosen errors and poison are logged after the
sweep has drained. Their flags are recorded at the drain port and compared
with the table above apart from the model, so that a fault shared by the
model and the RTL can't hide them. On the released RTL ten of them fail.

The counter unit bench (``make counters-bench``) runs bise_counters of the
patched copy alone in the four-state simulator, with the kit's clock gate
model, and compares all nine counters with a reference in every cycle. The
ECC events come from a toggle on clk_mem edges, so the drain gives at most one
every two core cycles. At that rate each ECC count is driven to 0xFFFE, then
across to 0xFFFF and through 300 more events, while the other count takes
every fourth event or every event and the event counters take random events
in every cycle. The same is repeated with back-to-back events, which the
design never gives, and a reset must then clear every count, saturated ones
included. An event counter can't reach 2^32 in a bench, so each is forced to
0xFFFF_FFFC and counted across the wrap. The bench takes about 340,000 cycles,
a few seconds. ``COUNTERS_RTL`` names another RTL folder, and the released
RTL fails it at the 65,536th corrected event.

The sign-off mutants are drawn at random over the whole design, so they
seldom land on the few changed lines. We therefore keep a hand-listed
mutant check of those lines (``make metal-rev2-mutants``). Each mutant is
made in its own copy of the patched RTL, and every one must be caught, while
the unchanged copy must pass every check.

.. list-table::
   :header-rows: 1

   * - mutants
     - run
   * - the ECC count enable without "& ~saturated", with it inverted, and
       with OR for AND; the all-ones detection stuck at 0 and at 1, made at
       0xFFFE, and without bit 15
     - the counter unit bench
   * - drain_poison without each of its three terms, as logged alone, and
       with the two flags ANDed
     - test=ecc in the four-state simulator
   * - METAL_REV 1
     - test=registers in the four-state simulator

Bench of bise_long_reach
~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's bench is the released testbench with revision 2's bench
patch and then the derivative's own bench patch, applied to the same copy
as its RTL. It keeps the twelve runs and their names, and the base's bench
stays as released, so the base part's figures do not change. The bench
package sets CT_DEPTH 48 and HOLD_DEPTH 64, and every fill and count that the
base bench fixes at 32 is taken from these two instead. Revision 2's checks
stay as listed under "Revision 2 checks", apart from the ID. The macro
clock gating changes nothing at the ports, so it adds no run and changes
none.

.. list-table::
   :header-rows: 1

   * - run
     - what changes for the derivative
   * - test=full
     - The walk covers CT_DEPTH + 8 lines (56) whose owners hold back their
       answers, and the walker must stop with the conflict table full at
       CT_DEPTH entries. 72 requests, eight on each of nine lines under
       back-invalidate, must leave exactly 64 held. A host that answers in a
       fixed 32 ns is added beside the 16 ns and 20 ns hosts, 32 cycles at
       1 GHz and 26 at 800 MHz. The run prints
       ``FIGURE host32ns_bisnp_per_cycle``, ``host32ns_bisnp_formula`` and
       ``host32ns_reply_cycles`` as it does for the other hosts, and each
       rate must reach the formula less 0.01. The sign-off goals read the
       20 ns and 32 ns rates at both grades.
   * - test=release
     - The eight epochs have CT_DEPTH x 3/2 lines (72), so they still outgrow
       the table. The release chains are eight lines of eight requests,
       which fill all 64 entries, in six groups that put a chain on every
       table entry, and a group that does not fill in time fails. A directed
       part then offers 72 requests on nine lines, so that the queue fills
       and eight wait at the link. Over a window of 116 clk_core edges
       m2s_req_ready must stay low, while one BIConflict, 11 BIRsp and 16
       RwD offered in that time must all be taken.
   * - test=registers, and every ID read of the model
     - ID must read 0x0B15_E481 (part identifier 0x0B15_E48, METAL_REV 1).

Bench of revision 4 and bise_long_reach revision 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each part's bench is its earlier bench with one more patch
(``parts/rev4/tb.patch``, ``parts/long_reach_rev2/tb.patch``). The bench
package expects ID 0x0B15_E004 or 0x0B15_E482 and takes BISnpInv as 4'h2, so
CTRL reads 00000022 after reset. Sign-off takes twelve runs at most, so a
run may name several tests (``+test=release,hot_line``), which follow each
other in one simulation, and the new tests ride on two of the twelve:

.. list-table::
   :header-rows: 1

   * - test, in run
     - what it checks
   * - opcode_reset, in the registers run
     - CTRL reads 00000022 after power-on, after rst_core_n alone and after
       rst_reg_n alone, and an epoch over owned lines started from the value
       read back sends every BISnp with opcode 4'h2.
   * - hot_line, in the release run
     - Case (a): a one-line region with LOG_EN, the snoop filter answering
       3 cycles after sf_req with one owner, BIRspI 20 cycles after each
       BISnp, and a request to the line in every cycle from before START.
       From 200 cycles after the close on, every request to the line is
       presented at n+3 and m2s_req_ready stays high for 600 cycles, in
       transfer order. Case (b): 100 cycles after the close, START over 8 to
       40 other owned lines with the stream still running: the first sf_req
       comes within 20 cycles, every line is read and snooped, and the BISnp
       of lines that fit in the table leave back to back. A third case starts
       a new epoch while the last one's releases still drain, and a fourth
       puts random traffic on a few hot lines, where each retired line's
       entry must be freed within 128 cycles (192 in the derivative).
   * - region_reuse, in the release run
     - An epoch over CT_DEPTH owned lines holds every answer back, so that
       line e sits in table entry e, and once every line has retired and
       every entry is freed a second START walks the same region: each line
       must be read within 200 cycles of the one before, and the epoch must
       close. A stale entry taken for a valid one stops the walk there.
   * - empty_retire, in the release run
     - A region of CT_DEPTH lines in which lines 1 and 2 of every four have
       no owner and the others hold their answers back, with the snoop filter
       at 40 cycles so that each line gets a request while under
       back-invalidate: every held request must leave after its own line
       retires and within 32 cycles of it.
   * - reg_reset_window, in the registers run
     - rst_reg_n falls between edges and stays low, a CTRL write of
       000000C3 is presented and held until reg_ack, rst_core_n is low for 2
       to 4 cycles, and rst_reg_n stays low 20 to 40 more: no reg_ack comes
       while rst_reg_n is low, and EPOCH reads 1. rst_mem_n is held across
       the end of rst_core_n as well, with 8 lines logged, and the first
       drained line is timed from its release.
   * - reg_reset_replace, in the registers run
     - A REGION_LINES write of 00000055 presented during rst_reg_n is
       replaced by a read of REGION_LINES between the second and third
       reg_clk edges after the release: the read returns 0. The same with a
       START write replaced by a read of EPOCH leaves EPOCH unchanged.

The monitors follow the mended rules, with one simplification. They decide a
domain's reset at the end edge of rst_core_n, the first drain_clk or reg_clk
edge: a domain reset still low there keeps its domain in reset until its own
release has passed the synchronizer. A release between the first clk_core
edge that samples rst_core_n high and the end edge, after which the domain
stays in reset, counts for them as one before it, so no monitor checks the
reset that follows it. The model keeps the record of a line of the last
epoch whose held requests still leave, and the check that m2s_req_ready is
never low in two cycles running while releases wait skips the cycles after a
request to a retired line, until its entry is freed. The release run judges
at least 10 such cycles where it judged 20. Each new test fails on the
sources of revision 3 and bise_long_reach revision 1 for its own fault, and
the twelve runs pass on revision 4's and bise_long_reach revision 2's
(faults_01).

Checks of our own
~~~~~~~~~~~~~~~~~

- a scan shift simulation through every chain in shift mode
- a four-state simulation in which no control output is unknown after reset
- every bench run on the RTL in the four-state simulator, with the kit's
  cell models and 10 ps on each flop output (``make bench-4state``; with
  ``SEEDS=20`` each run at seeds 1 to 20)
- clock insertion delay, skew and the arrival at every crossing register
  pair on the routed layout at SS
- the floorplan and scan targets of the placed design and the flow's
  settings (stated outline and pin table, utilization, keep-outs, pin sides,
  macro orientation, chains, routing layers)
- the SLVT share of cells
- the router's marker reports, in which any marker other than those the
  router puts at the notch pins fails
- the hand-off views against the routed block (timing model arcs at SS and
  FF, LEF pins against the DEF, standalone constraints)
- clock slew at every clock-tree pin at each corner and mode, if the
  constraints limit the slew on clock paths
- the macro clock gating of bise_long_reach on the patched RTL and the final
  netlist of each grade (see "Gating check")
- the idle power of bise_long_reach by group at both grades, against
  release 3.0's (see "Idle power")
- on revision 3 of bise, the gating check, the idle power against release
  2.3's and its absolute bounds, the hold cells by class and the hand-off
  LEF against the base's (see "Checks of revision 3")

The block is flat, so there is no timing across a hierarchy to check.
Everything else (the testbench on RTL and netlists, coverage, mutants,
equivalence, crossings, timing in both modes, electrical rules, the power
grid, IR drop, DRC and LVS) is judged by the sign-off command. Results,
misses and what was not run are recorded in runs/ and the README.

Protocol model
--------------

Two Murphi models check the back-invalidate protocol: a message model and a
pipeline model, both in ``model/`` and both run by ``make model`` with the
rumur checker (Debian package rumur, 2025.02.02). Each is checked as the
plan now stands and then once for each fault of the first plan, which is put
back by turning one constant of the model off. Every such variant must fail
with its named check, and the planned design must pass. Deadlock detection
is on in every run (rumur's stuttering mode), and a run that does not finish
within 300 s fails.

Message model
~~~~~~~~~~~~~

The message model has two hosts, two region lines (A and B), the link
layer's channels, the engine, the home agent and the snoop filter. Hosts
send MemRd on m2s_req, MemWr on m2s_rwd, BIRsp and BIConflict, and take
BISnp and S2M NDR (completions, MemWr completions and BIConflictAck) in
order per host. The engine matches requests against the conflict table,
holds and releases them, walks both lines, allocates tracker entries with
generations, sends BISnp, fences each BIConflict and logs writebacks. A
message that a host or the tracker does not expect in its state is an error.

The sizes are the smallest at which requests collide:

.. list-table::
   :header-rows: 1

   * - item
     - model
     - design
   * - hosts, lines
     - 2, 2
     - 16, REGION_LINES
   * - conflict table
     - 2 entries
     - CT_DEPTH (32)
   * - hold queue
     - 2 entries
     - 32
   * - tracker
     - 1 entry, 2 generations
     - 64 entries, 10-bit generation
   * - BIConflict queue
     - 2 entries
     - 8
   * - requests
     - 1 MemRd per host and epoch
     - free

The start state gives each host each line invalid, clean or dirty, with the
snoop filter to match (81 start states). Faults are checked in separate runs
to keep each one short: the link layer delivering one BIRsp twice, and one
rst_core_n while BISnp are outstanding.

It checks:

- ownership: when an epoch closes, no host holds a line, or has a completion
  on its way for one, that it was granted before the line retired;
- data: when an epoch closes, no writeback of data held since before its
  line retired is still in m2s_rwd, so every such writeback was transferred
  while the epoch was open and was logged;
- order: every ha_req is accepted in the arrival order of m2s_req among the
  requests to its line;
- the tracker: a BIRsp is applied exactly when it answers a BISnp of the
  entry's current use for a host whose bit is set, and BIRSP_ERR is set
  only after a repeated BIRsp;
- no deadlock, which also covers R1 and the fence.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model is one rule per core clock edge. Its inputs at each edge
are a MemRd offered on m2s_req, START, ha_req_ready and one BIRsp. It has
the notch register, the match cycle, the transport register and the ha_req
queue (output register and skid, 4 entries), the conflict table with a count
of released requests not yet accepted per entry, the hold queue in arrival
order, m2s_req_ready, the walker with its snoop-filter read, and one tracker
entry. The stalls and bypasses are those the plan states:

- a request transferred at edge n is matched in the cycle that ends at
  n+1 against the table as it stood before that edge, so an entry written
  at n+1 misses it. A miss is presented on ha_req from n+3;
- the walker presents a line's sf_req after entering the line, and only
  while no earlier miss to the line is in the match register, the transport
  register or the ha_req queue. A read transferred at edge k reflects every ha_req accepted before
  k, and not one accepted at k. The snoop filter answers 3 cycles later;
- a release uses a cycle whose notch register is empty and enters the match
  register. m2s_req_ready is low for one edge when a release waits and the
  last edge transferred a request, so input and release alternate;
- m2s_req_ready is also low when the hold queue, or the ha_req queue, could
  not take every request already inside plus one more;
- an entry is freed when its line has retired, no request is held for it
  and every released request has been accepted on ha_req;
- one BISnp per edge, and an empty vector retires the line at once.

Its sizes are two hosts, two lines, 2 conflict-table entries, 2 hold-queue
entries, 4 requests per run, and up to 2 edges with ha_req_ready low per run.
The initial snoop filter takes every owner pattern (16 start states). It
checks ownership (no ha_req accepted between a line's read and its retire),
order, overflow of the hold queue and the ha_req queue, and deadlock.

Results
~~~~~~~

The planned design runs on 4 threads and each variant on one thread, which
keeps the search breadth first, so each trace is a shortest one. Times are
for the check alone. Generating and compiling each checker adds about 12 s.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time
     - result
   * - messages
     - 4,485,584
     - 12 s
     - pass
   * - messages_repeat (one BIRsp delivered twice)
     - 10,819,222
     - 35 s
     - pass
   * - messages_reset (one rst_core_n)
     - 9,935,971
     - 33 s
     - pass
   * - pipeline
     - 2,934,022
     - 23 s
     - pass
   * - r1_bic_held_behind_entry
     - 482,489
     - 4 s
     - deadlock
   * - r1_bic_full_hold_queue
     - 339,678
     - 2 s
     - deadlock
   * - r2_read_before_misses_clear
     - 2,348,007
     - 60 s
     - ownership
   * - r2_entry_after_read
     - 3,098,059
     - 80 s
     - ownership
   * - r8_duplicate_birsp
     - 61,973
     - 1 s
     - BIRsp applied to an idle tracker entry
   * - r8_stale_birsp
     - 244,440
     - 2 s
     - BIRsp applied to a reused tracker entry
   * - case1_ack_overtakes_completion
     - 672,063
     - 6 s
     - ownership
   * - case2_empty_vector_messages
     - 35,156
     - 1 s
     - order
   * - case2_empty_vector_pipeline
     - 1,005,297
     - 26 s
     - order
   * - case4_late_birsp_after_reset
     - 37,256
     - 1 s
     - BIRsp from before the reset reached the tracker
   * - case4_pending_falls_at_host_answer
     - 63,651
     - 0 s
     - BIRsp from before the reset reached the tracker
   * - host_answers_before_writeback
     - 100,039
     - 1 s
     - data

Every variant failed with the check it was written for, and the three
message runs and the pipeline run passed. No run came near the time limit,
so nothing had to be cut for time. The cuts below were made to reach that
size in the first place.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- The message model has the two faults only in separate runs. A first
  version with both faults, host writes at any time and the log in one run
  had not finished after 5 minutes and 92 million states.
- Hosts write only data they held at the start. A line granted during the
  epoch stays clean, because a write allowed at any time made the run
  without faults about 80 times larger.
- Log space, the drain and log back-pressure are left out. A writeback
  transferred while the epoch is open counts as logged, and the home agent
  takes it in the same step.
- The fence and its answer are one step: the home agent answers when no
  completion for the line is still to be passed. This is stricter than the
  rule, which counts only requests accepted before the fence.
- After a close the next epoch starts only once every channel is empty,
  so START while held requests of the last epoch still drain is not
  checked. The walker in the RTL enters a line only once no entry of the
  last epoch holds it, which avoids two entries for a line.
- rst_core_n is taken only while no request or BIConflict is inside the
  engine, since the model has no host recovery for lost requests. The
  other resets, RwD with other opcodes and regions, SF_ERR and opcodes other
  than BIRspI are not modelled.
- Hosts never drop a clean line silently, and a BIRsp does not clear the
  snoop filter. Only a MemWr removes an owner.
- The pipeline model has one tracker entry and one snoop-filter read at a
  time, while the RTL walker keeps up to 16 reads outstanding. BIConflict,
  RwD and BIRsp faults are only in the message model.

Decisions for the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We had to decide the following, and the specification should state them:

- m2s_birsp_pending must stay high until the BIRsp to every BISnp sent
  before the reset has been transferred on m2s_birsp, not only until the
  host has answered. Otherwise the engine leaves its discard state while a
  late BIRsp is still in the link (case4_pending_falls_at_host_answer).
- A host answers a BISnp only after its own MemWr to that line has
  completed. The engine cannot log a MemWr that the host's BIRspI overtakes
  and that arrives after the close (host_answers_before_writeback).
- A host with a MemRd outstanding to the snooped line sends BIConflict and
  waits for the ack. If its completion came first, it gives up the granted
  line. If not, it gives up only the copy it held before, and the later
  completion counts as ordered after the snoop. Case 1 depends on this.
- A host keeps one transaction per line: no write or eviction while its
  MemRd to that line is outstanding. Without this the model found the home
  agent removing an owner on the MemWr after it had added it for the MemRd,
  which is a home-agent ordering matter outside the engine.
- The snoop-filter read at edge k must not reflect an ha_req accepted at
  the same edge, and the walker presents sf_req only after the last earlier
  miss has been accepted. Both models pass with this reading.
- A release enters at the match stage behind every miss already in the
  pipeline, so the release and miss paths share one order.
- A repeated BIRsp is assumed to arrive before its tracker entry has been
  allocated 1,024 more times, after which the 10-bit generation repeats. The model has two generations and makes a
  repeated BIRsp arrive within its own epoch.

Counterexamples as bench cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample is written out as a case under ``tests/cases`` in the
order the model found it, with the outcome of the fix that the testbench
must check. The cases are replayed in the bench runs named below.
host_answers_before_writeback is replayed with a host that breaks the host
rule, and the bench hosts that keep the rule write back in answer to a BISnp
in the workload.

.. list-table::
   :header-rows: 1

   * - case
     - bench run
     - scenario
   * - r1_bic_full_hold_queue
     - full
     - Host 1 owns A. Host 0 and host 1 send MemRd A, both are held and fill
       the hold queue. BISnp A goes to host 1, which has a MemRd outstanding
       and sends BIConflict. On m2s_req it waits behind the full hold queue
       (deadlock). On m2s_bic it gets its ack after the fence, and A retires.
   * - r1_bic_held_behind_entry
     - review_cases
     - As above with room in the hold queue. The BIConflict matches A's
       entry and is held until A retires, which needs its own ack (deadlock).
   * - r2_request_misses_before_entry
     - walk_race
     - MemRd B from host 0 is transferred at edge 6, B is entered at edge 7
       and the request misses. sf_req B at edge 8 reads no owner, ha_req is
       accepted at edge 10, B retires empty at edge 11 and the epoch closes
       with host 0 owning B. With the fix sf_req B waits until edge 11.
   * - r2_entry_after_read
     - walk_race
     - sf_req B at edge 8 before B is entered. MemRd B transferred at edge 7
       misses, is accepted at edge 11 as sf_rsp B returns empty, and the
       epoch closes with host 0 owning B.
   * - r8_duplicate_birsp
     - birsp_errors
     - Host 1's BIRspI for A arrives twice. The first retires A, and the
       second must only set BIRSP_ERR.
   * - r8_stale_birsp
     - birsp_errors
     - The second copy of host 1's BIRspI for A arrives after B has taken
       the same tracker index. Without a generation it clears host 1's bit
       of B. With it, it only sets BIRSP_ERR.
   * - case1_ack_overtakes_completion
     - review_cases
     - Host 0's MemRd A is accepted, its completion delayed. BISnp A finds
       it outstanding and host 0 sends BIConflict. An ack without a fence
       overtakes the completion, host 0 answers BIRspI, and it owns A after
       the close. With the fence the completion comes first.
   * - case2_empty_vector_held
     - review_cases
     - Request 1 to A is held at edge 6, request 2 is transferred at edge 6,
       and sf_rsp A returns empty at edge 6. With the entry freed at once,
       request 2 misses and ha_req takes it first at edge 10. With the entry
       kept, request 2 is held behind request 1.
   * - case4_late_birsp_after_reset
     - review_cases
     - BISnp A to host 1, rst_core_n with the BIRspI still in the link, then
       the BIRspI arrives. It must be discarded without BIRSP_ERR, START is
       ignored until pending has been low, and the next epoch runs normally.
   * - case4_pending_falls_at_host_answer
     - review_cases
     - rst_core_n while BISnp A is in the link. Pending falls when host 1
       answers, before its BIRspI is transferred, and the BIRspI reaches the
       tracker. The bench link model must keep pending high until the
       transfer.
   * - host_answers_before_writeback
     - review_cases, workload
     - Host 1 holds B dirty, sends MemWr B and at once BIRspI. B retires,
       the epoch closes and the MemWr arrives unlogged. The engine is right
       not to log it, and it must still reach the home agent. The bench
       hosts wait for the completion of their MemWr before answering, so
       their MemWr is logged.
