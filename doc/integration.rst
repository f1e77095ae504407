Burgasa-BISE integration notes
==============================

The chip has two ``bise`` engines, one for each CXL port. Each is a hard
block with an L-shaped outline whose northeast notch holds that port's CXL
link-layer partition. Every CXL.mem channel crosses the two notch edges, the
home agent, snoop filter and management bus connect on the west edge, and the
DRAM controller front end connects on the western half of the south edge.
The pin sides below are those of the unrotated block. A mirrored instance
moves the notch and every edge with it.

The ports and registers are specified in *Burgasa-BISE interface*, and the
register map is in its section "Register map". The design, its sizes and its
floorplan are in *Burgasa-BISE specification*.

The block is one part binned at two speed grades, 800 MHz and 1 GHz, from one
layout. Only the clocks, the port budgets and the power differ between the
grades, and the figures below give both where they differ. Figures in these
notes are from run signoff_08 (commit 885df83) and from ``make handoff`` on
that layout, unless a row names another source. Release 2.2 keeps the
outline, the pins and their order of release 1.0. It is the base-layer
release: it adds 71 spare groups and the metal revision field (see "Spare
cells and metal revision"), and its netlist was synthesized again with that
field, so the clock tree, the timing models, the power and the hold figures
moved. No clock offset is scheduled, and the macro clock pins hang on the
register tree as before.

Outline
-------

The block's origin is the southwest corner of the L, and the LEF gives the
bounding box as its size.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bounding box
     - 190.350 x 173.340 um (32,995 um2)
   * - notch
     - 90.180 x 51.030 um, from (100.170, 122.310) to the northeast corner
   * - area of the L
     - 28,393.4 um2
   * - south arm
     - 190.350 x 122.310 um
   * - upper arm
     - 100.170 x 51.030 um
   * - core margin
     - 1.08 um on every edge

Pins
----

Every signal pin is a rectangle 0.192 um deep that touches its edge, 0.024 um
wide on M4 and M5 and 0.032 um wide on M6 and M7. Pins on vertical edges use
M4 and M6, and pins on horizontal edges M5 and M7. The table is read from the
LEF, whose pins equal the routed DEF's.

.. list-table::
   :header-rows: 1

   * - edge
     - span (um)
     - ports, in order along the edge
     - pins
     - layers
     - clock
     - budget outside, 800 MHz / 1 GHz
   * - notch west (x = 100.170)
     - y 124.380 to 136.464
     - s2m_bisnp
     - 72
     - M4, M6
     - clk_core
     - 500 / 400 ps
   * -
     - y 136.620 to 141.036
     - m2s_birsp, with m2s_birsp_pending
     - 27
     - M4, M6
     - clk_core
     - 500 / 400 ps
   * -
     - y 141.228 to 156.876
     - m2s_req
     - 93
     - M4, M6
     - clk_core
     - 500 / 400 ps
   * -
     - y 157.020 to 168.464
     - m2s_bic
     - 68
     - M4, M6
     - clk_core
     - 500 / 400 ps
   * -
     - y 168.588 to 172.176
     - s2m_ndr
     - 22
     - M4, M6
     - clk_core
     - 500 / 400 ps
   * - notch south (y = 122.310)
     - x 102.252 to 189.180
     - m2s_rwd
     - 585
     - M5, M7
     - clk_core
     - 500 / 400 ps
   * - west (x = 0)
     - y 1.164 to 76.332
     - ha_rwd
     - 585
     - M4, M6
     - clk_core
     - 560 / 448 ps
   * -
     - y 76.668 to 96.684
     - clk_core, clk_scan, rst_core_n, rst_mem_n, rst_reg_n, scan_en,
       scan_in, scan_mode, scan_out
     - 39
     - M4, M6
     -
     - 4 ns on scan_in and scan_out in shift mode
   * -
     - y 97.068 to 119.052
     - reg, with reg_clk at y 101.520
     - 85
     - M4, M6
     - reg_clk
     - 2,750 / 2,200 ps
   * -
     - y 119.292 to 127.696
     - ha_fence, ha_fence_done
     - 54
     - M4, M6
     - clk_core
     - 560 / 448 ps
   * -
     - y 127.836 to 143.120
     - sf_req, sf_rsp
     - 112
     - M4, M6
     - clk_core
     - 560 / 448 ps
   * -
     - y 143.292 to 172.092
     - ha_req
     - 93
     - M4, M6
     - clk_core
     - 560 / 448 ps
   * - south (y = 0)
     - x 1.164 to 95.120
     - drain_clk at x 1.164, then drain
     - 581
     - M5, M7
     - drain_clk
     - 1,250 / 1,000 ps

No pin is on the north or east edge. The list of every pin with its layer
and rectangle is the LEF itself.

Every port is registered inside the block with at most a buffer between pin
and register. The budgets count from the mean clock arrival at the block's
port registers. Each input is assumed to be driven by a BUFx4_ASAP7_75t_L
and each output to drive 4 fF.

Link layer at the notch
~~~~~~~~~~~~~~~~~~~~~~~

The link layer abuts the block on both notch edges, and its pins must face
ours at the same coordinates and on the same layers. The notch belongs to
the link layer, so the block's LEF has no obstruction in it on any layer.

We checked at the notch that:

- every notch pin of the LEF equals the routed DEF's in name, layer and
  rectangle, and touches the notch edge;
- the LEF obstructions cover the L exactly and leave the notch empty, on
  every layer from M1 to M8;
- Req, BIConflict, BIRsp, BISnp and NDR are on the notch west edge and RwD
  alone is on the notch south edge, as the interface document places them.

We have not checked the abutment against a view of the link layer, since
we have none, nor run DRC across the shared edges. The block's router marks
every notch pin with a short and an end-of-line spacing against the notch
outline (1,734 markers), a fault of the router that OpenROAD's checker and
sign-off's DRC do not share (see the README and runs/route_11.rst). The pins
touch the notch edges so that the link layer's wires meet them there. The
shared edges must pass the chip's DRC with the link layer in place.

Supply pins and routing layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The supply pins are the block's M9 straps, 1.6 um wide and vertical. VDD has
17 straps at x = 6.88 um plus multiples of 10.8 um, and VSS 18 straps at
x = 4.28 um plus multiples of 10.8 um. They start at y = 1.071 um, and end
at 121.310 um from x = 104 um eastward, below the notch, and at 172.269 um
further west. Below them the grid has M1 and M2 rails, vertical M5 and M7
straps and horizontal M6 and M8 straps, with macro grids over the log banks
and the register files (see the specification, section "Floorplan").

Signals inside the block use M2 to M7, and M8 carries only the grid. The LEF
obstructs M1 to M8 over the whole L, so the parent may not route on those
layers over the block. M9 is not obstructed, so that the parent's straps can
land on the supply pins. The parent must use M9 over the block for those
straps alone and keep signals off it there. Chip signals route around the L.

Clocks
------

clk_core (800 MHz or 1 GHz by grade) comes from the fabric and must be synchronous with the
clocks of the link layer, the home agent and the snoop filter, which share
its port budgets. The chip balances its neighbours' registers against the
block's clock latency below. The Liberty views give the latency as
min_clock_tree_path and max_clock_tree_path on clk_core, and the port
budgets count from the mean arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - clk_core latency from its pin (ps)
     - SS
     - FF
     - source
   * - earliest and latest register or macro clock pin, views (no
       derate)
     - 282.5 / 338.6
     - 170.7 / 209.7
     - bise_SS.lib, bise_FF.lib
   * - earliest and latest register or macro clock pin, clock gates aside,
       midway between early and late
     - 297.7 / 331.1
     - 178.3 / 206.4
     - clock report
   * - skew within clk_core
     - 33.4
     - 28.2
     - clock report
   * - mean at the port registers of clk_core, clk_mem, clk_reg
     - 308.1 / 321.2 / 302.5
     - 188.2 / 194.0 / 180.9
     - sign-off, signoff_08
   * - clock at sign-off's reference register of the clk_core budgets
       (u_bi.u_bic.queue_addr[7][36] at SS,
       u_bi.u_walker.u_response.out_data[43] at FF), midway between early
       and late
     - 308.8
     - 188.2
     - the layout tool's timer on extracted wires, refreg_01
   * - clock at the standalone SDCs' reference register of the clk_core
       budgets (spare_47_scan_flop), midway between early and late
     - 309.1
     - 190.3
     - the layout tool's timer on extracted wires, refreg_01
   * - spread of the port registers about their mean, clk_core
     - 13.2
     - 14.2
     - sign-off, signoff_08

The block divides clk_core by 2 and by 4 with clock gates and forwards the
results:

- ``drain_clk`` (400 MHz, or 500 MHz in the 1 GHz grade) is the reference of the drain port. Its pin is on
  the south edge at the west end of the drain pins.
- ``reg_clk`` (200 MHz, or 250 MHz in the 1 GHz grade) is the reference of the register port. Its pin is on
  the west edge beside the register pins.

Each forwarded clock is clk_core gated, so it is high for one clk_core phase
of each period (625 ps, or 500 ps at 1 GHz) and every rising edge is a rising edge of clk_core. The DRAM front end
and the management bus use the rising edge only and time their ports against
the forwarded clock at our pin. While rst_core_n is active both forwarded
clocks are low. The first clk_core edge after its release is the first rising
edge of both, and reg_clk then rises with every second drain_clk edge.

The rising edge reaches the forwarded clock pins this long after the clk_core
edge at its pin, with 4 fF on the pin, as the block's timing gives it in the
check of the views (the models' arcs agree within 1 ps):

.. list-table::
   :header-rows: 1

   * - pin
     - SS, early / late (ps)
     - FF, early / late (ps)
   * - drain_clk
     - 369.6 / 383.6
     - 217.6 / 224.7
   * - reg_clk
     - 339.8 / 356.8
     - 201.2 / 209.4

drain_clk thus reaches its pin about 55 ps after clk_mem reaches the mean
drain port register at SS, and reg_clk about 46 ps after clk_reg. This difference
is part of the block's timing of those ports and needs nothing from the
neighbours.

clk_scan (100 MHz) comes from a test pin and is used only in the shift mode,
with scan_mode high. It is held low in the func mode, and the views carry no
arc from it.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - alone, it
   * - rst_core_n
     - 2 clk_core cycles
     - resets the whole engine and loses every request, BIConflict and RwD
       accepted but not forwarded, and every logged line not drained
   * - rst_mem_n
     - 2 clk_mem cycles (4 clk_core)
     - restarts the drain port without losing or repeating a line
   * - rst_reg_n
     - 2 clk_reg cycles (8 clk_core)
     - restarts the register port, returns the registers to their reset
       values and drops a pending request, which must be presented again

clk_core must run while a reset is low. The minimum lengths are counted in
cycles of each reset's own clock, whose phase the source of the reset cannot
see.

rst_core_n is the block reset. It asserts asynchronously in every domain, so
every output of the engine can change at any point of a cycle after it falls.
The dividers stop at a clk_core edge: each forwarded clock gives at most one
more whole pulse, at the first or second clk_core edge after the fall, and
then stays low. Its release passes a three-flop synchronizer on clk_core, and
the dividers restart in phase from that edge. rst_mem_n and rst_reg_n are
synchronized on their own domain clock and act as synchronous resets of that
domain alone, together with the core reset. They can be asserted and
released at any time, before, with or after rst_core_n, for example with the
reset of the DRAM front end or of the management bus. Neither affects the
core or the other domain.

A domain leaves reset when both its own reset and rst_core_n have been
released. For rst_mem_n or rst_reg_n and the end edge of rst_core_n, the
first edge of drain_clk and reg_clk:

- released no later than the first clk_core edge that samples rst_core_n
  high, the domain leaves reset with the core, at the end edge;
- released after that edge, the domain stays in reset until its own release
  has passed its two synchronizer flops. It leaves reset at the third edge
  of drain_clk or reg_clk after its release, the end edge being the first
  that can sample it, as after that reset alone.

A release close to that edge can end either way. No register request or
drain transfer is taken while a domain is in reset.

We recommend asserting rst_core_n together with the resets of the link
layer, the home agent and the snoop filter, or with the CXL port quiesced,
because the traffic that it drops cannot be recovered by the engine. The
release may come in any order with those neighbours. Every port is idle
while the engine is in reset, and a transfer in the first cycle after the
release is accepted.

After rst_core_n the engine discards every BIRsp and ignores START until
m2s_birsp_pending has been sampled low once. If the link layer is reset
together with the engine, that level is low from its own reset on. If it is
not, it must stay high until every BISnp sent before the reset has been
answered.

All three reset pins are asynchronous at the boundary. The constraints
bound each to one clk_core period (10 ns in the shift mode) from its pin and
check no hold or removal there, so the parent needs only to deliver a clean
level for the minimum length.

Neighbours' obligations
-----------------------

Link layer

- BIConflict is steered to m2s_bic, which has a credit of its own, never to
  m2s_req.
- s2m_ndr carries only BIConflictAck. The link layer merges it with the home
  agent's completions without reordering either stream.
- m2s_birsp_pending is high while any BISnp that this engine sent is
  unanswered.

Home agent

- Fences are answered in order. A fence is answered once the completions of
  every ha_req to its line that was accepted before the fence have been
  passed to the link layer's S2M NDR. Requests that the engine holds have not
  reached the home agent and do not delay a fence.
- Together with the snoop filter, a snoop-filter read must reflect every
  ha_req accepted before the read was accepted on sf_req. An ownership change
  that the home agent makes for an accepted request therefore reaches the
  snoop filter before that filter answers a later read.

Snoop filter

- Answers come in request order and carry the request's address. Several
  reads may be outstanding.

DRAM front end and management bus

- Both time their ports against the forwarded clocks. The drain port gives
  each logged line exactly once, in log order, and may be stalled with
  drain_ready for as long as needed. The register port follows the
  request/acknowledge rules of the interface document.

Scan and modes
--------------

The block has two modes, each with its own constraints:

- ``func``: scan_mode = 0, scan_en = 0, clk_scan and scan_in held low.
  scan_out is held at 0.
- ``shift``: scan_mode = 1, scan_en = 1, clk_scan at 100 MHz reaches every
  register through the root clock mux and the bypassed dividers. The reset
  synchronizer outputs are held inactive, so the reset inputs have no effect.

The test pins are clk_scan, scan_mode, scan_en, scan_in[15:0] and
scan_out[15:0], all at the middle of the west edge. Outside test the chip
must hold all of them but scan_out low, as the func constraints assume.

There are 16 chains (scan_in[15:0] to scan_out[15:0]), each within one clock
tree and without lockup latches. The synchronizers and the divider counters
are not scanned. The chain lengths and the list of unscanned registers come
from the layout flow and are recorded in runs/. Capture cycles (scan_mode =
1, scan_en = 0) run at the clk_scan rate and are not a sign-off mode of their
own, so their timing is not separately checked.

Spare cells and metal revision
------------------------------

The block carries 71 spare groups and a metal revision field for fixes
after the base layers are released (*Burgasa-BISE specification*, "Spare
cells and metal revision"). ``make handoff`` writes the spare map
``bise_spares.csv``, committed as ``views/bise_spares.csv``: one line for each
spare cell and each metal revision tie cell, with its cell, its use, the
clock of a spare flop and the tree cells between that flop and its clock's
root, and its place (lower left corner, um) and orientation.

A metal fix uses the map as follows:

- Pick the group nearest the logic to be changed. Every placed cell lies
  within 20 um of a group's middle.
- A gate input is taken off the group's tie net (``spare_NN_low``) and
  joined to its new driver, and the gate's open output is joined to its new
  loads. The group's TIEHIx1 gives a constant 1 where one is needed.
- A spare flop keeps its clock, which the tree already balances, and its
  place in its scan chain. Its D is moved from the tie net to the new logic.
  A flop that must clear on reset uses the group's DFFASRHQNx1, whose RESETN
  is moved from the tie-high net to the reset net of its domain's registers;
  its scan mux stays as built, so the flop keeps shifting.
- Only groups whose flops are on the right clock can hold state of that
  clock: clk_mem flops stand along the drain (12 groups) and one clk_reg
  group stands among the register logic. A fix that needs a clk_reg flop
  elsewhere has to route to that group.
- The metal revision is raised with each metal change: the nets of the
  METAL_REV bits that change move to the other tie cell of their pair
  (``metal_rev[N]`` lines in the map, ``used`` and ``free``). The new value
  is the next free one in the part's revision table (*Burgasa-BISE
  interface*, "Metal revisions"), so the next fix of release 2.2's layers
  reads 5, since revisions 3 and 4 hold 3 and 4. Software matches ID bits
  31:4 only.

A fix is a scripted stage on the released database, signed off with a
configuration of its own. Metal revision 2 below is the first.

Metal revision 2
----------------

Release 2.3 is metal revision 2 of both grades on the base layers of release
2.2. Software reads ID 0x0B15_E002 (METAL_REV 2). Two behaviours change
(*Burgasa-BISE interface*, "Metal revisions"):

- CNT_ECC's two 16-bit counts stop at 0xFFFF until rst_core_n, so a count
  never reads lower than the number of lines with that error. The seven
  event counters still wrap.
- drain_poison is the logged poison OR drain_ecc_uncorrectable OR
  drain_meta_error of the same line. A front end that stores drain_poison
  with the line stores no corrupt data as good. The three flags report as
  before.

Nothing else at the ports changes: pins, LEF, clocks, resets, constraints
and timing budgets are those of release 2.2. The revision uses eight spare
cells in five groups and rewires two tie pairs (``used`` lines of
``views/metal_rev2/bise_spares.csv``), with 28 changed nets. No cell is
added, removed, moved or resized, and every other wire and the clock tree
stay as released.

Only metal and via masks change. ``make handoff`` compares the GDS of the
two revisions layer by layer (``build/handoff_metal_rev2/bise_masks.txt``):

.. list-table::
   :header-rows: 1

   * - masks
     - state in revision 2
   * - wells, implants, fin, active, gate, gate cut, SDT, LISD, LIG, V0
     - unchanged
   * - M1
     - unchanged (the V1 vias onto the cells' pins need no new M1 shape)
   * - V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
     - changed, 12 masks
   * - V7, M8, V8, M9 and the pad layer
     - unchanged

Revision 2 keeps revision 1's figures, as the release run release_2_3
measured them:

.. list-table::
   :header-rows: 1

   * - figure
     - revision 1, 800 MHz / 1 GHz
     - revision 2, 800 MHz / 1 GHz
   * - setup at SS, func
     - +202.2 / +72.2 ps
     - +202.8 / +72.8 ps
   * - hold at FF, func / shift
     - +7.2 / +7.7 ps
     - +7.0 / +7.7 ps
   * - clk_core insertion SS / FF, skew, crossing pairs at SS
     - 331.1 / 206.4 ps, 33.4 ps, 29.2 ps
     - the same
   * - static IR drop, VDD
     - 1.16 / 1.44 %
     - the same
   * - power on the workload, TT
     - 68.96 / 85.90 mW
     - the same (under 0.001 mW more)

The views of revision 2 (GDS, netlist, SPEF, timing models, standalone SDCs
and the spare map) are built beside the base ones in
``build/handoff_metal_rev2``, and the LEF, Liberty and spare map are
committed under ``views/metal_rev2``.

Derivative bise_long_reach
--------------------------

bise_long_reach is a second part from the same sources, for hosts that
answer a BISnp within 32 ns (*Burgasa-BISE specification*, "Derivative
bise_long_reach"). It is a cell of its own name, so both parts can stand in
one library, with its views in ``build/handoff_long_reach`` and the LEF,
Liberty and spare map committed under ``views/long_reach``. Everything at
the ports is the base's except what this section names.

.. list-table::
   :header-rows: 1

   * - item
     - bise
     - bise_long_reach
   * - ID (bits 31:4, METAL_REV)
     - 0x0B15_E00, 1 (revision 2: 2)
     - 0x0B15_E48, 1
   * - behaviour
     - revision 1 as released; revision 2 as in "Metal revision 2"
     - revision 2's in its RTL: CNT_ECC counts stop at 0xFFFF, drain_poison
       on uncorrectable and metadata-error lines
   * - CT_DEPTH, hold queue
     - 32, 32 entries
     - 48, 64 entries
   * - BISnp per cycle at full rate for hosts up to
     - 18 cycles (18 ns at 1 GHz, 22.5 ns at 800 MHz)
     - 34 cycles (34 ns at 1 GHz, 42.5 ns at 800 MHz)
   * - macros
     - 9
     - 11 (two more fakeregfile_32x46)
   * - bounding box, die area
     - 190.350 x 173.340 um, 32,995 um2
     - 207.630 x 173.340 um, 35,991 um2
   * - notch
     - 90.180 x 51.030 um from (100.170, 122.310)
     - 90.180 x 51.030 um from (117.450, 122.310)
   * - macro clocks
     - ungated
     - each of the 16 macro clock pins gated by its port's enable, with no
       change at the ports
   * - power on the workload, TT, 800 MHz / 1 GHz
     - 68.96 / 85.90 mW
     - 58.53 / 72.79 mW (macros 42.89 / 53.26 mW, estimate)
   * - idle power, TT, 800 MHz / 1 GHz (the idle engine of the interface)
     - not measured
     - 8.40 / 10.13 mW, no macro clock edge
   * - static IR drop, VDD, 800 MHz / 1 GHz
     - 1.16 / 1.44 %
     - 0.58 / 0.72 %

The pins keep their names, edges, layers and order. The 867 pins on the two
notch edges move 17.280 um east with the notch, so they keep their places
relative to the notch's corner, and the link-layer partition abuts the
derivative as it abuts the base. The west-edge pins and the drain pins keep
their places from the south-west corner. The clocks, resets, constraints,
port budgets and scan ports are the base's, and the standalone SDCs of the
derivative are written from the base's constraints. The figures are those
of run signoff_13 (release 3.1, with the macro clock gates); release 3.0's
were 81.99 / 102.13 mW on the workload, 44.01 / 54.65 mW idle and
1.49 / 1.85 % static drop.

Revision 3
----------

Revision 3 is a new set of base layers for ``bise``, on every mask
(*Burgasa-BISE specification*, "Revision 3 of bise"). It keeps the cell
name ``bise``, the outline, the signal pins and the supply pins of the base
part, so it drops into the base's place. Its behaviour at the ports is that
of metal revision 2, and it gates each of its 12 macro clock pins by access.

.. list-table::
   :header-rows: 1

   * - item
     - revision 3
   * - cell name, outline, pins, supply pins
     - as the base part (190.350 x 173.340 um, notch 90.180 x 51.030 um from
       (100.170, 122.310))
   * - hand-off LEF
     - equal to the base's in size, pin names, directions, layers and
       shapes, with obstructions that may differ (``make rev3-dropin``)
   * - ID
     - 0x0B15_E003
   * - behaviour
     - metal revision 2's, in the RTL
   * - macro clocks
     - gated by access and stopped in an idle engine, with no change at the
       ports
   * - power on the workload, TT, 800 MHz / 1 GHz
     - at most 58.53 / 72.79 mW (goal)
   * - idle power, TT, 800 MHz / 1 GHz (the idle engine of the interface)
     - at most 8.40 / 10.13 mW
   * - timing models
     - revision 3's own (``views/rev3/``)
   * - spare map
     - revision 3's own, ``views/rev3/bise_spares.csv``

The chip's floorplan and top-level routing do not change. The timing model
is built from revision 3's own layout, so the chip is timed again with it.
The power figures are revision 3's targets. The measured ones are recorded
in runs/ once its layout is signed off.

Revision 4 and bise_long_reach revision 2
-----------------------------------------

Revision 4 of ``bise`` and revision 2 of ``bise_long_reach`` are new base
layers of each part, on every mask, that mend five faults of the earlier
revisions (*Burgasa-BISE interface*, "Metal revisions"). Each keeps its
cell name, outline, signal pins and supply pins, and its hand-off LEF
equals its released one in size, pin names, directions, layers and shapes
(``make rev4-dropin`` against the base's, ``make long-reach-rev2-dropin``
against bise_long_reach's first), so it drops into the same place. Its
timing models, parasitics and spare map are its own (``views/rev4/``,
``views/long_reach_rev2/``), so the chip is timed again with them.

What the neighbours see:

- ID 0x0B15_E004 and 0x0B15_E482.
- CTRL reads 0x0000_0022 after reset, so the first epoch snoops with
  BISnpInv unless software writes another opcode.
- A drain or register reset released after the first clk_core edge that
  samples rst_core_n high keeps its domain in reset until its own release
  has passed its synchronizer (see "Resets"), and after rst_core_n falls
  each forwarded clock may give one more whole pulse.
- After a request to a line whose held requests are being released,
  m2s_req_ready stays low until that line's entry is freed, about two
  cycles for each request held for it.
- The clocks arrive at the port registers, on average, at these times
  from the clk_core pin (sign-off, signoff_16); the chip balances its
  neighbours against them or against the views' clock tree paths:

  .. list-table::
     :header-rows: 1

     * - mean arrival at the port registers, SS / FF (ps)
       - clk_core
       - clk_mem
       - clk_reg
     * - revision 4
       - 308.1 / 189.3
       - 311.7 / 184.5
       - 302.8 / 180.0
     * - bise_long_reach revision 2
       - 298.1 / 182.2
       - 308.0 / 182.1
       - 296.7 / 177.8

Power
-----

The block keeps its static IR drop within 2% of the supply (14 mV at the
typical 0.7 V) when fed at its M9 pins. That 2% is the block's share of the
chip's budget, and the chip's own drop down to our M9 pins comes on top of
it, so the parent's grid gets what the chip budget leaves after 2%.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - static drop, VDD, 800 MHz / 1 GHz
     - 1.16 % (8.1 mV) / 1.44 % (10.1 mV), at the hold queue's fields
       register file in the north arm
   * - static drop, VSS, 800 MHz / 1 GHz
     - 0.91 % (6.4 mV) / 1.13 % (7.9 mV)
   * - unused part of the block's 2 % share, VDD, 800 MHz / 1 GHz
     - 0.84 % (5.9 mV) / 0.56 % (3.9 mV)
   * - power on the sustained workload, TT, func mode, 800 MHz / 1 GHz
     - 68.96 mW / 85.90 mW, of which 53.30 / 66.33 mW in the nine macros
       (estimate), 3.61 / 4.50 mW in the clock network, 7.74 / 9.67 mW in the
       registers, 3.94 / 4.93 mW in logic, 0.24 / 0.30 mW in the 2,696 cells
       added for hold and 0.13 / 0.16 mW in the 1,207 spare cells
   * - leakage at TT
     - 1.2 mW

The drop was computed by sign-off with ideal supplies on every M9 pin shape
(17 on VDD, 18 on VSS), with the cell power of the testbench's sustained
workload and the macro figures below.

The kit's SRAM Liberty is typical only (0.7 V, 25 C). The macro power is
what that Liberty states together with the planning figures of 4 mW for each
fakeram_256x128, 2.5 mW for each fakeram_256x64 and 1.5 mW for each two-port
register file at 800 MHz, scaled with the clocks to 5.0, 3.125 and 1.875 mW
at 1 GHz. Every power
and drop figure that includes the macros is therefore an estimate, and so is
timing into and out of the macros at SS and FF, which uses the typical arcs
with a 10% derate.

Hand-off views
--------------

``make handoff`` builds every view from the final routed database into
``build/handoff`` and then runs ``make check-views``. Each corner and mode is
written in a session of its own. ``make views-update`` copies the LEF, the
Liberty models and the spare map into ``views/``, where they are committed, and sign-off
checks on every run that the committed copies equal the rebuilt ones.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - committed
   * - bise.gds
     - the merged and filled layout that sign-off reads
     - no
   * - bise.lef
     - the abstract with the pins, the supply pins and the L as obstruction
       on M1 to M8
     - views/bise.lef
   * - bise_SS.lib, bise_FF.lib
     - timing models in the func mode
     - views/
   * - bise.v
     - the final netlist without taps, fillers and decaps
     - no
   * - bise_physical.v
     - the final netlist with every cell and the supply connections
     - no
   * - bise_SS.spef, bise_TT.spef, bise_FF.spef
     - parasitics of the final layout at each sign-off corner
     - no
   * - bise_func.sdc, bise_1ghz_func.sdc, bise_shift.sdc
     - the constraints of each mode, standalone: the functional mode of the
       800 MHz and of the 1 GHz grade, and the shift mode of both
     - no
   * - bise_spares.csv
     - the spare map: every spare cell and metal revision tie cell with its
       place, and each spare flop's clock and tree cells
     - views/

Timing models
~~~~~~~~~~~~~

Each model is one cell ``bise`` whose only clock pin is clk_core. The
forwarded clocks are combinational arcs from clk_core, and every port,
drain and register ports included, has its checks or its clock-to-output
arcs against clk_core. Each delay arc is given twice, as the early and the
late delay. The parent must allow for the following:

- The delay arcs (clock to output, clk_core to the forwarded clocks and the
  clock tree paths) carry no derate. The parent applies its 5% OCV to them
  as to its own cells. The setup, hold and minimum_period figures already
  include the block's derates, and the parent must not derate them again.
- The drain and register ports are timed in the block against drain_clk and
  reg_clk, which rise with every second and every fourth clk_core edge. The
  models relate them to clk_core, so the parent must give the paths between
  these ports and the DRAM front end or the management bus a multicycle of 2
  and of 4 clk_core cycles for setup (1 and 3 for hold). Otherwise it reads
  them one clk_core cycle apart.
- The models serve both grades. They were written from the 800 MHz func
  constraints, and ``make check-views`` compares them with the block timed
  under those constraints only.
- The models were written from the func constraints without the
  set_driving_cell lines, so that no driver is counted into the arcs. The
  arcs are tabled over the clock slew and the output load, and the parent's
  own drivers and loads apply.

The shift mode has no model. The parent times scan shift with
bise_shift.sdc on the netlist and the SPEF.

Constraints
~~~~~~~~~~~

bise_func.sdc, bise_1ghz_func.sdc and bise_shift.sdc are the mode files of
``constraints/`` read on the routed layout at SS and written back resolved.
The two functional files differ only in the values that the grade derives
from the clk_core period (``constraints/grade.sdc``): the clocks, the setup
uncertainty, the port budgets and the reset bound. They source no
file, and every value that a helper computed stands in them as a number or
an object name.

.. list-table::
   :header-rows: 1

   * - commands
     - source
   * - create_clock, create_generated_clock, set_clock_uncertainty
     - clocks.sdc with grade.sdc (func), clock_scan.sdc (shift)
   * - set_propagated_clock on every clock
     - added when written, since the block is routed
   * - set_case_analysis on scan_mode, scan_en, clk_scan and scan_in
     - func.sdc, bise_shift.sdc
   * - set_timing_derate
     - derates.sdc
   * - set_driving_cell BUFx4_ASAP7_75t_L, set_load 4 fF, one port at a
       time
     - boundary.sdc
   * - set_input_delay, set_output_delay values
     - ports_link.sdc, ports_home_agent.sdc, ports_snoop_filter.sdc,
       ports_drain.sdc, ports_register.sdc (func), ports_shift.sdc (shift)
   * - -reference_pin of the clk_core and clk_scan budgets
     - the sign-off helper's mean-arrival register at SS
   * - set_max_delay and set_false_path -hold from the reset pins
     - resets.sdc (func), bise_shift.sdc (shift)

The port budgets count from the clock arrival at one register, the one
nearest the mean arrival of its clock at SS. On this layout that register is
the spare flop ``spare_47_scan_flop/CLK`` for clk_core in both grades and
``u_bi.u_tracker.allocate_select[0]$_DFF_PP1_/CLK`` for clk_scan. Sign-off
picks its own register at each corner. For clk_core it takes
``u_bi.u_bic.queue_addr[7][36]$_DFFE_PP_/CLK`` at SS and
``u_bi.u_walker.u_response.out_data[43]$_DFFE_PP_/CLK`` at FF in both
grades (run refreg_01). Read with the layout tool's timer on extracted
wires, the two registers lie within 0.8 ps at SS. At FF sign-off's register
arrives 2.3 ps (late) and 2.0 ps (early) before ours, where it was 1.7 ps
(late) on the release 1.0 layout. A parent that times the standalone SDC at
FF therefore reads input hold up to 2.0 ps and output setup up to 2.3 ps
better than sign-off does, and input setup and output hold worse by as much.
The drain and register budgets count from drain_clk and reg_clk at their
pins, since those clocks reach no register.

Check of the views
~~~~~~~~~~~~~~~~~~

``make check-views`` times the routed block at SS and FF with the SPEF and
the constraints that each model was written from, and compares the model
with it. It covers one input and one output of each interface (m2s_req_valid
and s2m_ndr_tag[0], ha_fence_done_valid and ha_req_addr[45],
sf_rsp_vector[0] and sf_req_valid, drain_ready and drain_data[511],
reg_addr[2] and reg_ack), both forwarded clocks, the clock tree paths and
the minimum period of clk_core. Outputs are read at 4 fF. A model figure
more than 1 ps from the block's fails, but for the minimum period, which may
read up to 1 % of the period over the block's and never under it. The layout
tool's model removes less common clock pessimism than its timer where the
worst register path starts and ends on one leaf of the tree: on the release
2.2 layout, whose worst path (``u_bi.u_tracker.issue_head[0]`` to
``issue_count[2]``) shares its leaf, the model reads 945.80 ps at SS against
941.61 ps, and on layouts whose worst path spans two leaves the two agree.
A longer period only asks more of the parent. It also compares the LEF with the
routed DEF (size, outline, obstructions, pins, the edge of each port group
and supply pins), the model's pins with the LEF's, and the standalone
constraints for any ``source``, helper call or path of the build machine.

On the signoff_08 layout every figure but the SS minimum period agrees within
1 ps, and every other item passes. The check fails on a Liberty with one setup value moved by 20 ps, on
an FF model written in a session with both corners loaded (whose minimum
period is the SS one), on the layout tool's own abstract (which obstructs
the notch), on a LEF with one pin moved by 48 nm, and on the project's own
mode file in place of a standalone one.
