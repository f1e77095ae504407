Burgasa-BISE interface
======================

The engine ``bise`` sits between the CXL link layer, the home agent, the
device snoop filter, the DRAM controller front end and the management bus.
This note gives every port and register, the rules of each transfer, and the
outcome wherever two requests can meet on one address or resource. It is
written so that a testbench can be built from it alone. The derivative part
``bise_long_reach`` has the same ports and rules, and "Metal revisions" lists
where it differs.

Line addresses are 46 bits (system address bits 51 to 6). Hosts are
numbered 0 to 15. All widths below are in bits.

Conventions
-----------

- Every channel named ``*_valid`` / ``*_ready`` transfers one message at a
  rising edge of its clock where both are high. The sender holds valid and
  the payload stable until the transfer. Ready may rise and fall freely.
- Every port is registered at the block edge. A ready output is a register,
  so a sender sees the effect of a stall one cycle late and the engine keeps
  skid space for that cycle.
- While the logic behind a port is in reset, its ``*_valid`` and
  ``*_ready`` outputs are low, ``reg_ack`` is low, and no transfer takes place.
- Unless a rule below says otherwise, messages on one channel are handled in
  arrival order.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - clk_core
     - in
     - 1
     - Core clock, 800 MHz or 1 GHz by speed grade. Every channel except drain and register is on it.
   * - clk_scan
     - in
     - 1
     - 100 MHz scan shift clock, used only when scan_mode is high.
   * - rst_core_n
     - in
     - 1
     - Block reset, active low. Asynchronous assertion, resets all three domains.
   * - rst_mem_n
     - in
     - 1
     - Drain-domain reset, active low. Synchronized on both edges, applied as a synchronous reset.
   * - rst_reg_n
     - in
     - 1
     - Register-domain reset, active low. Synchronized on both edges, applied as a synchronous reset.
   * - scan_mode
     - in
     - 1
     - Test mode. Selects clk_scan at the root, bypasses both dividers and holds the reset synchronizer outputs inactive.
   * - scan_en
     - in
     - 1
     - Scan shift enable.
   * - scan_in
     - in
     - 16
     - Scan chain inputs, one per chain.
   * - scan_out
     - out
     - 16
     - Scan chain outputs, gated by scan_mode so that they are constant (0) in functional mode.
   * - drain_clk
     - out
     - 1
     - clk_mem (clk_core divided by 2) forwarded to the DRAM front end.
   * - reg_clk
     - out
     - 1
     - clk_reg (clk_core divided by 4) forwarded to the management bus.

clk_mem and clk_reg are clk_core gated by an enable, so every rising edge of
drain_clk and reg_clk is a rising edge of clk_core. After rst_core_n ends,
the first clk_core edge that samples the engine out of reset is also the
first rising edge of clk_mem and of clk_reg, and from then on clk_reg rises
with every second clk_mem edge. The neighbours on the drain and register
ports time their signals against drain_clk and reg_clk.

Every latency in this note is counted in cycles of the port's clock, so the
rules hold unchanged in both speed grades.

Reset effects
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - keeps
     - minimum length
   * - rst_core_n
     - everything: walker, conflict table, hold queue, tracker, bic queue,
       log pointers, drain pipeline, registers, counters, dividers
     - nothing (log bank contents are not cleared but are unreachable)
     - 2 clk_core cycles
   * - rst_mem_n
     - the drain pipeline (bank read data register, decoders, drain output
       stage). The log read pointer restarts at the commit pointer.
     - log write and commit pointers, the log contents, every core and
       register state
     - 2 clk_mem cycles (4 clk_core cycles)
   * - rst_reg_n
     - the register port handshake, configuration registers (to their reset
       values), sticky status bits and ECC injection controls
     - epoch state, walker, counters, every core and drain state
     - 2 clk_reg cycles (8 clk_core cycles)

The derivation of the minimum lengths is in the specification. While
rst_core_n is low every port is idle. The ports go idle without a clock edge,
once the fall has passed the clear of the reset synchronizer and the reset
network behind it. While the synchronized rst_mem_n is
active, drain_valid is low. While the synchronized rst_reg_n is active,
reg_ack is low and a pending request is dropped; the requester must present
it again. A transfer in the first cycle after a reset ends is accepted
normally.

A reset ends at the first edge of its domain's clock that samples the domain
out of reset, which for rst_core_n is the first edge of drain_clk and
reg_clk, and for rst_mem_n and rst_reg_n, behind their two synchronizer
flops, the third edge of drain_clk or reg_clk after the input rises (they act
from the third edge after it falls, for an input that changes clear of the
edges). Ready, valid and reg_ack outputs are still low at that edge, so the
first cycle after a reset is the one that ends at the next edge, while a
reg_req sampled at the end edge already counts as the first sample of its
request.

After rst_core_n the engine cannot tell whether BISnp that it sent before the
reset are still unanswered. It therefore discards every BIRsp and keeps the
walker stopped until m2s_birsp_pending has been seen low once (see the BIRsp
channel). START is ignored until then and sets START_IGNORED.

CXL.mem channels from and to the link layer
-------------------------------------------

All on clk_core, at the notch: Req, BIConflict, BIRsp, BISnp and NDR on the
notch's west edge, RwD on its south edge.

M2S Req (``m2s_req_``, in)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - m2s_req_valid / m2s_req_ready
     - 1 / 1
     - handshake (ready is an output)
   * - m2s_req_opcode
     - 4
     - MemOpcode
   * - m2s_req_snp_type
     - 3
     - SnpType
   * - m2s_req_meta_field
     - 2
     - MetaField
   * - m2s_req_meta_value
     - 2
     - MetaValue
   * - m2s_req_tag
     - 16
     - host's request tag
   * - m2s_req_addr
     - 46
     - line address
   * - m2s_req_host
     - 4
     - requesting host
   * - m2s_req_spid
     - 12
     - source port id
   * - m2s_req_tc
     - 2
     - traffic class

The engine does not interpret opcode or the other fields. Every request is
matched against the conflict table. A request that misses is forwarded on
``ha_req_`` unchanged. A request that hits is held in the hold queue and is
forwarded unchanged after its line retires.

Rules:

- **Latency.** A request transferred at edge n that misses is presented on
  ha_req from edge n+3 (the fourth core cycle after its transfer), provided
  ha_req_ready was high at edges n+1 to n+3 and at every earlier edge at
  which an older forwarded request was waiting. No release delays it.
- **Match.** A request hits when its address equals the address of a valid
  conflict-table entry in its match cycle (the cycle after its transfer).
  Entries stay valid from the walker's insertion until the line has retired
  and every request held for it has been accepted on ha_req.
- **Walker insertion in the same cycle.** An entry written by the walker is
  visible to requests whose match cycle comes after the write. A request
  whose match cycle is the write cycle misses and is forwarded. The walker
  sends the line's snoop-filter read only after every such request has been
  accepted on ha_req.
- **Releases.** Held requests for one line are forwarded in their arrival
  order. A release takes an ha_req slot by holding m2s_req_ready low for one
  input cycle. While releases wait, input cycles and release cycles
  alternate, so that neither side starves. The order between releases of
  different lines is free.
- **Release against a new request.** A new request to a line whose held
  requests are still being released hits the entry and is held behind them.
  m2s_req_ready then stays low until that line's entry is freed, which takes
  about two cycles for each request held for it, so that later requests to
  the line miss once the held ones have left.
- **Full hold queue.** With the hold queue full (32 requests in bise, 64 in
  bise_long_reach), m2s_req_ready stays low until one is released.
  BIConflict, BIRsp and RwD are not affected. Ready falls early enough that
  a request which hits always finds room, so it can be low with up to two
  entries free (a request in its match cycle counts as held). While the
  queue has room and ha_req_ready is high, m2s_req_ready is never low in
  two cycles running, apart from the wait after a release against a new
  request.
- **Held before the read.** The walker can enter a line up to a whole table
  ahead of its snoop-filter read while reads wait, so a request to a line
  whose read has not been sent yet may be held.

While ha_req_ready is low, forwarded requests wait in order in a short queue
before the ha_req output register, and m2s_req_ready falls early enough that
no request is lost.

M2S BIConflict (``m2s_bic_``, in) and S2M NDR (``s2m_ndr_``, out)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - m2s_bic_valid / m2s_bic_ready
     - 1 / 1
     - handshake
   * - m2s_bic_addr
     - 46
     - line address of the conflict
   * - m2s_bic_host
     - 4
     - host that sent BIConflict
   * - m2s_bic_tag
     - 16
     - tag of the BIConflict, returned in the ack
   * - s2m_ndr_valid / s2m_ndr_ready
     - 1 / 1
     - handshake
   * - s2m_ndr_host
     - 4
     - destination host
   * - s2m_ndr_tag
     - 16
     - tag of the BIConflict being acknowledged

Rules for the hosts, as the protocol model needs them:

- A host answers a BISnp only after its own writeback of that line has been
  completed, so that the writeback reaches the engine while the line is
  still under back-invalidate and is logged. The home agent completes a
  MemWr only after it has accepted it on ha_rwd.
- A host does not write back or evict a line while its own request to that
  line is outstanding.

The NDR port carries BIConflictAck only. The link layer merges it with the
home agent's completions.

Rules:

- A BIConflict is never matched against the conflict table and never held.
  It enters a queue of its own (8 entries), so neither a full hold queue nor a
  line under back-invalidate can delay it. An entry is held from the
  BIConflict's transfer until its ack moves to the s2m_ndr output stage,
  which holds two acks, and m2s_bic_ready can be low only while seven or
  more entries are held.
- For each BIConflict the engine sends a fence to the home agent on
  ``ha_fence_`` with the line address and host, and sends the BIConflictAck
  only after the home agent has answered that fence on ``ha_fence_done_``.
  The home agent answers once every completion for requests to that line
  that it accepted on ha_req before the fence has been passed to the link
  layer's S2M NDR. A CXL host reads the order of its completion and the
  BIConflictAck to decide whether its request was processed before the
  snoop, so the ack must never overtake such a completion. Requests in the
  hold queue have not been accepted by the home agent and do not delay it.
- BIConflict against BISnp: the ack does not depend on whether a BISnp for
  that line has been sent, is waiting, or was answered. Acks leave in
  BIConflict arrival order.

M2S BIRsp (``m2s_birsp_``, in)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - m2s_birsp_valid / m2s_birsp_ready
     - 1 / 1
     - handshake
   * - m2s_birsp_opcode
     - 4
     - BIRsp opcode (BIRspI = 4'h0, BIRspS = 4'h1, BIRspE = 4'h2)
   * - m2s_birsp_host
     - 4
     - responding host (BI-ID)
   * - m2s_birsp_tag
     - 16
     - BITag of the BISnp being answered
   * - m2s_birsp_pending
     - 1
     - level from the link layer: high from the transfer of a BISnp on
       s2m_bisnp until its BIRsp has been transferred on m2s_birsp

The BITag is {generation[9:0], index[5:0]}, where index is the tracker entry.
Each entry's generation is 0 after rst_core_n and advances by one, modulo
1024, when the entry's line retires, so the first allocation of an entry
carries generation 0 and each later one the next value.

Rules:

- A BIRspI whose tag index is a valid tracker entry, whose generation equals
  that entry's generation and whose host bit is set in that entry's vector
  clears the host bit. When the vector becomes empty the line retires.
- Any other BIRsp (idle index, stale generation, host bit already clear, or
  an opcode other than BIRspI) changes no tracker state and sets the sticky
  status bit BIRSP_ERR. It is still accepted.
- BIRsp against a retire: BIRsp are applied one per cycle in arrival order. A
  duplicate BIRsp that arrives after the line retired finds the entry idle
  (or reused with a new generation) and is an error as above.
- After rst_core_n, every BIRsp is accepted and discarded, without an error,
  until m2s_birsp_pending has been sampled low. The walker does not start an
  epoch before that. This keeps an answer to a BISnp sent before the reset
  from retiring a line of the new epoch that reuses its tag.

S2M BISnp (``s2m_bisnp_``, out)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - s2m_bisnp_valid / s2m_bisnp_ready
     - 1 / 1
     - handshake
   * - s2m_bisnp_opcode
     - 4
     - BISnp opcode, from the register CTRL.SNP_OPCODE
   * - s2m_bisnp_addr
     - 46
     - line address
   * - s2m_bisnp_host
     - 4
     - destination host
   * - s2m_bisnp_tag
     - 16
     - BITag

One BISnp is sent to each host whose bit is set in the line's snoop-filter
vector, in ascending host order. The BISnp of different lines leave in the
order of their snoop-filter answers. The engine sustains one BISnp per core
cycle while conflict-table and tracker entries are free.

M2S RwD (``m2s_rwd_``, in)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - m2s_rwd_valid / m2s_rwd_ready
     - 1 / 1
     - handshake
   * - m2s_rwd_opcode
     - 4
     - MemOpcode (MemWr = 4'h1)
   * - m2s_rwd_addr
     - 46
     - line address
   * - m2s_rwd_host
     - 4
     - writing host
   * - m2s_rwd_tag
     - 16
     - tag
   * - m2s_rwd_poison
     - 1
     - poison
   * - m2s_rwd_data
     - 512
     - line data

Every RwD is forwarded unchanged on ``ha_rwd_``, in order. An RwD is also
logged when all of these hold at its transfer:

- its opcode is MemWr;
- the epoch is open (from the epoch start until the epoch closes);
- CTRL.LOG_EN is set;
- its address lies in the region, base <= addr < base + lines.

The condition does not depend on how far the walk has gone, so a writeback to
a line that the walker has not reached yet, or to a line that already retired,
is logged too.

RwD that are not logged are accepted at one per core cycle. Logged RwD are
accepted at a sustained rate of one every two core cycles. Because
m2s_rwd_ready is a register, the input stage can take up to two RwD more
before it falls, so over any 2k consecutive core cycles at most k + 2 logged
RwD are accepted. The log holds 256 lines. Once it is full, at most two
further RwD (logged or not) are accepted into the input stage, and
m2s_rwd_ready then stays low until a line has drained. No RwD is lost or
reordered on ha_rwd.

Home agent (``ha_req_``, ``ha_rwd_``, ``ha_fence_``, ``ha_fence_done_``)
------------------------------------------------------------------------

All on clk_core, west edge.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ha_req_valid / ha_req_ready
     - out / in
     - 1 / 1
     - forwarded M2S Req
   * - ha_req_opcode, _snp_type, _meta_field, _meta_value, _tag, _addr, _host, _spid, _tc
     - out
     - 4, 3, 2, 2, 16, 46, 4, 12, 2
     - fields as on m2s_req
   * - ha_rwd_valid / ha_rwd_ready
     - out / in
     - 1 / 1
     - forwarded RwD
   * - ha_rwd_opcode, _addr, _host, _tag, _poison, _data
     - out
     - 4, 46, 4, 16, 1, 512
     - fields as on m2s_rwd
   * - ha_fence_valid / ha_fence_ready
     - out / in
     - 1 / 1
     - fence for a BIConflict
   * - ha_fence_addr, ha_fence_host
     - out
     - 46, 4
     - line and host of the BIConflict
   * - ha_fence_done_valid / ha_fence_done_ready
     - in / out
     - 1 / 1
     - fence answered, in fence order

Rules for the home agent:

- A snoop-filter read reflects every ha_req that the home agent accepted
  before the read was accepted on sf_req. An ha_req accepted at the same
  edge as the read is not reflected, so the engine presents the read only
  after the last earlier miss to that line has been accepted.
- Fences are answered in order. A fence is answered once the completions of
  every ha_req to that line accepted before the fence have been passed to the
  link layer's S2M NDR.

Snoop filter (``sf_req_``, ``sf_rsp_``)
---------------------------------------

All on clk_core, west edge.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - sf_req_valid / sf_req_ready
     - out / in
     - 1 / 1
     - read of one line
   * - sf_req_addr
     - out
     - 46
     - line address
   * - sf_rsp_valid / sf_rsp_ready
     - in / out
     - 1 / 1
     - answer
   * - sf_rsp_addr
     - in
     - 46
     - line address (equal to the request's)
   * - sf_rsp_vector
     - in
     - 16
     - hosts that own the line

Answers come back in request order. Several reads may be outstanding. A
vector that is empty retires the line when its answer is taken, after the
answers before it have been given tracker entries. Its held requests are
released, and the entry is freed after they have all been accepted on
ha_req. A response whose address differs from the oldest outstanding read
sets the sticky status bit SF_ERR and is treated as an empty vector for that
read.

Drain port (``drain_``)
-----------------------

On clk_mem, timed against drain_clk, south edge, western half.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - drain_valid / drain_ready
     - out / in
     - 1 / 1
     - one log line
   * - drain_addr
     - out
     - 46
     - line address
   * - drain_host
     - out
     - 4
     - writing host
   * - drain_epoch
     - out
     - 12
     - epoch in which the line was logged
   * - drain_poison
     - out
     - 1
     - poison as received (bise revision 1); the line can't be trusted
       (bise revisions 2 to 4 and bise_long_reach, see "Metal revisions")
   * - drain_data
     - out
     - 512
     - data after SEC-DED correction
   * - drain_ecc_corrected
     - out
     - 1
     - a single-bit error was corrected in some 64-bit word
   * - drain_ecc_uncorrectable
     - out
     - 1
     - a double-bit error was detected in some word; data is as read
   * - drain_meta_error
     - out
     - 1
     - parity error in the stored address, host, epoch and poison

Lines leave in the order in which they were logged, each exactly once, one
per clk_mem cycle while drain_ready is high. A log line is freed only when
its transfer on the drain port has happened. Each transfer is recorded in a
clk_mem register that rst_mem_n does not clear, from which the core frees the
line, so a drain reset neither loses nor repeats a line.

The drain reads the log at most four lines ahead of the port, counting a
line from its bank read until its transfer. A drain reset discards the lines
read and not yet transferred, and the log reads them again after the reset,
so each rst_mem_n repeats at most four log reads. When a reset ends with a
line in the log banks, the first read comes in the first read slot after the
end edge, drain_valid rises at the second drain_clk edge after the end edge,
and the line can be transferred at the third (six clk_core cycles after the
end edge).

Logged write against a drain read: the log banks are single-port. Core
cycles are paired into slots aligned to clk_mem. The first cycle of a slot
can write one logged line; the second, which ends on a clk_mem edge, reads
the next line for the drain. A line is readable from the first read slot
after its write slot.

Register port (``reg_``)
------------------------

On clk_reg, timed against reg_clk, west edge.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - reg_req
     - in
     - 1
     - request
   * - reg_write
     - in
     - 1
     - 1 for a write
   * - reg_addr
     - in
     - 16
     - byte address (bits 1:0 are ignored)
   * - reg_wdata
     - in
     - 32
     - write data
   * - reg_ack
     - out
     - 1
     - acknowledge, high for one clk_reg cycle
   * - reg_rdata
     - out
     - 32
     - read data, valid while reg_ack is high (0 for a write)
   * - reg_err
     - out
     - 1
     - with reg_ack: the address is not mapped. A read of an unmapped
       address returns 0.

The requester raises reg_req with reg_write, reg_addr and reg_wdata stable
and holds them until it samples reg_ack high. In the next cycle it drops
reg_req or presents the next request. The engine acknowledges each request
exactly once, at least two clk_reg cycles after it was first sampled, and
ignores reg_req in the cycle after an ack.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x0B15_E001 to 0x0B15_E004 (bise revisions 1 to 4), 0x0B15_E481 and
       0x0B15_E482 (bise_long_reach revisions 1 and 2)
     - bits 31:4 block identifier, which names the part (0x0B15_E00 for
       bise, 0x0B15_E48 for bise_long_reach) and which software matches
       alone; bits 3:0 METAL_REV, which holds the part's revision (see
       "Metal revisions")
   * - 0x04
     - CTRL
     - RW
     - 0x0000_0022
     - bit 0 START (write 1 to start an epoch, reads 0); bit 1 LOG_EN;
       bits 7:4 SNP_OPCODE (reset 4'h2, BISnpInv)
   * - 0x08
     - REGION_BASE_LO
     - RW
     - 0
     - line address bits 31:0
   * - 0x0C
     - REGION_BASE_HI
     - RW
     - 0
     - bits 13:0 line address bits 45:32
   * - 0x10
     - REGION_LINES
     - RW
     - 0
     - number of lines in the region. The region's base + lines must not
       exceed 2^46.
   * - 0x14
     - STATUS
     - RO, W1C on bits 8 and up
     - 0x0000_0004
     - bit 0 EPOCH_OPEN; bit 1 WALK_DONE; bit 2 LOG_EMPTY; bit 3 LOG_FULL;
       bit 8 BIRSP_ERR; bit 9 SF_ERR; bit 10 ECC_CORR; bit 11 ECC_UNCORR;
       bit 12 META_ERR; bit 13 START_IGNORED
   * - 0x18
     - EPOCH
     - RO
     - 0
     - bits 11:0 number of the current or last epoch
   * - 0x1C
     - ECC_INJECT
     - RW
     - 0
     - bit 0 SINGLE, bit 1 DOUBLE: arm an injection into the next line
       written to the log banks (data bit 0, or bits 0 and 1, of word 0
       after encoding); with both set DOUBLE is applied; both clear when
       used
   * - 0x20
     - CNT_BISNP
     - RO
     - 0
     - BISnp sent
   * - 0x24
     - CNT_BIRSP
     - RO
     - 0
     - BIRsp accepted that cleared a host bit
   * - 0x28
     - CNT_RETIRED
     - RO
     - 0
     - lines retired
   * - 0x2C
     - CNT_HELD
     - RO
     - 0
     - requests held
   * - 0x30
     - CNT_LOGGED
     - RO
     - 0
     - writebacks written to the log
   * - 0x34
     - CNT_DRAINED
     - RO
     - 0
     - lines drained
   * - 0x38
     - CNT_BICACK
     - RO
     - 0
     - BIConflictAck sent
   * - 0x3C
     - CNT_ECC
     - RO
     - 0
     - bits 15:0 corrected lines, bits 31:16 uncorrectable lines; each
       count wraps (bise revision 1) or stops at 0xFFFF (bise revisions 2
       and 3 and bise_long_reach)

Bits 0 to 3 of STATUS are live, so STATUS reads 0x0000_0004 (LOG_EMPTY)
after reset. LOG_EMPTY and LOG_FULL count the lines written to the log banks.
A logged RwD is written to the log banks in its write slot as it moves on
toward ha_rwd, so while the log has room and ha_rwd_ready is high it counts
from at most 8 core cycles after its transfer (up to three RwD ahead of it
at one write slot of two cycles, and the alignment of the slot). Bits that
the table does not name read 0 and ignore writes.

The seven event counters are 32 bits and wrap. CNT_ECC holds two 16-bit
counts (see "Metal revisions" for their end value). Every counter is cleared
only by rst_core_n. A write to a read-only register is acknowledged and
ignored.

A read returns the registers, counters and STATUS as they stood at one edge
between its first sample and its ack. Each counter counts at the transfer
that it names (CNT_LOGGED at the write to the log banks, CNT_RETIRED at the
BIRspI that retires the line or when an empty answer is taken) and shows it
within 4 core cycles. CNT_RETIRED counts one line per core cycle, so a line
that retires while other lines wait to be counted shows one core cycle later
for each of them.

Epoch start against a register access:

- Writing CTRL with START = 1 while no epoch is open copies the region
  registers into the walker, increments EPOCH and opens the epoch. The ack of
  that write comes after the epoch is open, so the next read of STATUS shows
  EPOCH_OPEN = 1 (or WALK_DONE = 1 with EPOCH_OPEN = 0 for an empty region
  that already closed).
- START while an epoch is open, or before m2s_birsp_pending has been seen low
  after rst_core_n, is ignored and sets START_IGNORED. Whether an epoch is
  open is decided when the core takes the START, after the write's first
  sample and before its ack. EPOCH and START_IGNORED tell which.
- Writes to the region registers while an epoch is open take effect at the
  next epoch. A CTRL write takes effect before its ack, LOG_EN for RwD
  transferred from then on and SNP_OPCODE for BISnp queued from then on, so
  up to three BISnp already queued for s2m_bisnp carry the old opcode.

Epoch
-----

The epoch closes when the walker has visited every line of the region and
every tracker entry is idle. STATUS.WALK_DONE rises when the walker writes
the conflict-table entry of the region's last line, which can come up to
CT_DEPTH lines ahead of that line's snoop-filter read. Held requests may
still be draining when it closes. Logging of region writebacks stops when the
epoch closes. WALK_DONE stays set after the close until the next accepted
START.

Once every line has been read and answered by the snoop filter, the BIRspI
that retires the last line closes the epoch two core cycles later. With that
BIRspI transferred at edge n, a MemWr to the region transferred at edge n+1
or n+2 is still logged, and one transferred at n+3 or later is not. An empty
snoop-filter answer that retires the last line closes the epoch in the same
way, counted from its transfer when no earlier answer waits for a tracker
entry.

Metal revisions
---------------

The engine comes as two parts: ``bise`` and the derivative
``bise_long_reach``, which is built for hosts that answer a BISnp within
32 ns. Software tells the parts apart by ID bits 31:4 and the revisions of
one part by bits 3:0. The field keeps the name METAL_REV, but it holds the
part's revision, and a revision is either a new set of base layers or a
metal fix of earlier layers. Each part allocates its values from one table,
and each value is used once across all base layers of the part, so that two
dies with different layers or fixes never read the same ID. The field comes
from four tie-cell pairs, so a metal fix can set any value.

.. list-table::
   :header-rows: 1

   * - part
     - revision (METAL_REV)
     - ID
     - layers
   * - bise
     - 1
     - 0x0B15_E001
     - release 2.2's base layers
   * - bise
     - 2
     - 0x0B15_E002
     - metal fix of release 2.2's layers
   * - bise
     - 3
     - 0x0B15_E003
     - revision 3's base layers, new on every mask
   * - bise
     - 4
     - 0x0B15_E004
     - revision 4's base layers, new on every mask
   * - bise
     - 5
     - reserved
     - the next metal fix of release 2.2's layers, which still have 1,199
       free spares
   * - bise_long_reach
     - 1
     - 0x0B15_E481
     - its first base layers
   * - bise_long_reach
     - 2
     - 0x0B15_E482
     - its second base layers, new on every mask

Values that the table does not list are not allocated. Bits 31:4 read
0x0B15_E00 in every revision of bise and 0x0B15_E48 in every revision of
bise_long_reach, so software that matches them alone takes every revision as
its part.

bise revisions 3 and 4 and bise_long_reach carry the behaviour of bise
revision 2 from their first layers. Everything that the next two tables do
not name is the same in every part and revision, at every port. In
particular the pins, clocks, resets and timing budgets of bise revisions 3
and 4 are those of bise revision 2.

.. list-table::
   :header-rows: 1

   * - field
     - bise revision 1
     - bise revision 2
     - bise revisions 3 and 4
     - bise_long_reach revisions 1 and 2
   * - ID
     - 0x0B15_E001
     - 0x0B15_E002
     - 0x0B15_E003, 0x0B15_E004
     - 0x0B15_E481, 0x0B15_E482
   * - CNT_ECC bits 15:0 (corrected lines)
     - counts every drained line with a corrected error and wraps from
       0xFFFF to 0
     - counts every such line up to 0xFFFF and then stays at 0xFFFF until
       rst_core_n
     - as revision 2
     - as revision 2
   * - CNT_ECC bits 31:16 (uncorrectable lines)
     - counts every drained line with an uncorrectable error and wraps
     - counts up to 0xFFFF and stays there until rst_core_n
     - as revision 2
     - as revision 2
   * - drain_poison
     - the poison bit as it was logged with the line
     - the logged poison bit OR drain_ecc_uncorrectable OR drain_meta_error
       of the same line
     - as revision 2
     - as revision 2
   * - drain_ecc_corrected, drain_ecc_uncorrectable, drain_meta_error
     - as in the drain port table
     - unchanged
     - unchanged
     - unchanged
   * - the seven 32-bit event counters
     - wrap
     - unchanged, they still wrap
     - unchanged, they still wrap
     - unchanged, they still wrap
   * - hold queue depth (the rule "Full hold queue" of M2S Req)
     - 32
     - 32
     - 32
     - 64
   * - conflict-table and tracker entries (lines under back-invalidate at
       once, BITag indices in use)
     - 32 (indices 0 to 31)
     - 32 (indices 0 to 31)
     - 32 (indices 0 to 31)
     - 48 (indices 0 to 47)
   * - SRAM macro clocks
     - ungated
     - ungated
     - each of the 12 macro clock pins gated by its port's enable, with no
       change at any port or register
     - each of the 16 macro clock pins gated by its port's enable, with no
       change at any port or register

Where the counts stop, the two ECC counts are independent. One count at
0xFFFF neither stops nor changes the other, and the event counters
(CNT_DRAINED among them) go on counting every line. A count at 0xFFFF means 65,535 or
more lines, so software reads it as a lower bound.

In bise revisions 2 to 4 and in bise_long_reach a line is drained with
drain_poison set whenever its data or its stored metadata can't be trusted:

- a line that was logged poisoned (the MemWr carried poison);
- a line with a double-bit error in any 64-bit word
  (drain_ecc_uncorrectable = 1, data as read);
- a line whose stored address, host, epoch and poison fail their parity
  (drain_meta_error = 1). The stored poison bit is covered by this parity,
  so a poisoned line whose poison bit flips in the log still leaves
  poisoned.

A line with only single-bit errors, all corrected, leaves with its logged
poison (drain_ecc_corrected = 1, drain_poison as logged). The flags are
computed on the decoded line before the output registers, so drain_poison
changes in the same cycle as the other flags and follows the same
drain_valid / drain_ready rules.

In functional mode bise revisions 3 and 4 and bise_long_reach clock each SRAM
macro port only in the cycles in which it is read or written. A macro port
does nothing in the other cycles, so the gating changes no port, register,
reset effect or latency, and software sees no difference. Their idle power
is given for an idle engine, which is one in which:

- rst_core_n, rst_mem_n and rst_reg_n are released, and the clocks run at
  the grade's periods;
- software has written REGION_BASE_LO, REGION_BASE_HI, REGION_LINES and
  CTRL (LOG_EN and SNP_OPCODE as for the next epoch, START clear) as it does
  before an epoch, and has not written START, so no epoch is open;
- no channel carries traffic: m2s_req_valid, m2s_bic_valid,
  m2s_birsp_valid, m2s_rwd_valid, ha_fence_done_valid, sf_rsp_valid,
  reg_req and m2s_birsp_pending are low;
- every neighbour is ready: s2m_bisnp_ready, s2m_ndr_ready, ha_req_ready,
  ha_rwd_ready, ha_fence_ready, sf_req_ready and drain_ready are high;
- scan_mode and scan_en are low.

In that state every valid output and reg_ack stay low.

This document describes bise revision 4 and bise_long_reach revision 2.
Every earlier revision of both parts differs from it as follows.

.. list-table::
   :header-rows: 1

   * - item
     - bise revisions 1 to 3 and bise_long_reach revision 1
   * - CTRL reset value
     - 0x0000_00C2: SNP_OPCODE resets to 4'hC, which CXL reserves, so
       software must write BISnpInv before the first epoch
   * - a retired line whose requests keep arriving
     - each new request to it is appended to its list and m2s_req_ready
       alternates, so a stream of one request every second cycle keeps the
       entry valid and its requests held for as long as it lasts, and the
       first line of the next epoch waits until every entry is freed
   * - rst_mem_n or rst_reg_n still low when rst_core_n rises
     - the domain runs for two cycles of its clock from rst_core_n's end
       edge before its own reset acts, and a register request taken then is
       performed and then undone
   * - a register request replaced by the requester during rst_reg_n
     - the request sampled at the last edge in reset is performed at the
       end edge
   * - rst_core_n falling
     - reaches the divider gate enables asynchronously, so drain_clk and
       reg_clk can give a clipped or late pulse, or an extra one
