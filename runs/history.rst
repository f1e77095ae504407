Release history
===============

Every release of ``bise`` was made by a release run, which rebuilds the
release commit from a clean checkout with an empty build folder and runs the
sign-off command with its release bars. The record of each run is in
``runs/`` under its name. The releases are listed newest first.

Release 4.0, bise revision 3
----------------------------

The base part still drew 68.96 / 85.90 mW on the workload and 34.13 /
42.36 mW idle (idle_02), because its 12 macro clock pins edge in every
cycle, and carried revision 2's fixes in metal on 8 spares. Revision 3 is
its next all-layer stepping: the released sources with revision 2's patches
and a patch set of its own (commit 290194e, ``runs/freeze.rst``) that gates
each macro clock pin by its port's enable inside the SRAM wrapper and sets
the revision field to 3 (ID 0x0B15_E003). The bench patch changes only the
expected ID. The interface allocates ID bits 3:0 from one table per part,
so a later metal fix of release 2.2's layers takes 4.

It is laid out by the base's flow and settings on the base's outline and
pins, with release 3.1's tree arrangement for the gates. The first layout
held +6.6 ps at FF and had no clk_reg spare group; a second delay buffer
ahead of reg_clk and a fallback in the spare step mended both, and the
other parts' routed DEFs stayed equal (rev3_01). The hold queue's list gate
saved 0.67 mW for 230 hold cells and was left out (listgate_01). Revision 3
draws 55.13 / 68.51 mW on the workload and 8.07 / 9.78 mW idle with no
macro clock edge (idle_03), with setup +201.7 / +71.7 ps, hold +7.3 ps at
FF, clk_core insertion 331.8 ps, 2,300 hold cells against 2,750 and the
static drop 0.65 / 0.81 %. Its hand-off LEF equals the base's in size, pins
and shapes. The gating check passes on the RTL and both final netlists and
fails on a gate forced open and one forced closed (gating_02). The record
runs are signoff_14.

CI now runs the parts as three lanes side by side (10.4 to 12.0 minutes), and make
signoff runs two sign-off lanes beside a lane of project checks. The release
run release_4_0 signed off all eight configurations with the release bars
from a clean checkout (``runs/release_4_0.rst``).

Release 3.1, macro clock gating on bise_long_reach
--------------------------------------------------

Release 3.0's derivative drew 81.99 mW at 800 MHz and 102.13 mW at 1 GHz on
the workload, 13.03 / 16.23 mW over the base part, and 44.01 / 54.65 mW idle
(idle_01), because every macro clock pin ran ungated at 1.345 pJ an edge.
Release 3.1 gives each of its 16 macro clock pins a clock gate inside the
SRAM wrapper, enabled by that port's own enable, and the hold queue's list
registers a gate enabled by an append or a release (commits 85f1134 and
0dabdf4, ``runs/freeze.rst``). Nothing changes at the ports, and the bench
and reference model are as released.

The tree stage puts each gate in the place of the macro's buffer, as an
ICGx5 on the branch buffer's input net; behind the branch buffer the pins
came 20 to 43 ps late. The base's tree is unchanged and its routed DEF and
revision 2's stayed equal to release_2_3's. On the same outline and pins
the derivative draws 58.53 / 72.79 mW on the workload and 8.40 / 10.13 mW
idle with no macro clock edge (power_01). Setup is +182.9 / +52.9 ps at SS,
hold +9.1 ps at FF, clk_core insertion 331.4 ps, 2,917 hold cells against
3,157 and the static drop 0.58 / 0.72 %. The gating check passes on the RTL
and the final netlists and fails on a gate forced open, one forced closed
and a coarse enable that misses an access (gating_01). The macro pins do
not keep release 3.0's arrivals within 5 ps, which stays open in
``signoff/pending``. The record runs are signoff_13.

The release run release_3_1 signed off all six configurations with the
release bars from a clean checkout (``runs/release_3_1.rst``).

Release 3.0, the derivative bise_long_reach
-------------------------------------------

Release 3.0 adds a second part, bise_long_reach, for hosts that answer a
BISnp within 32 ns. At 1 GHz a 20 ns host had given the base 0.942 BISnp per
cycle (release_2_3), as the rate formula foretells for CT_DEPTH 32. The
derivative has CT_DEPTH 48 and a 64-entry hold queue in four
fakeregfile_32x46 (11 macros), carries revision 2's behaviour in its RTL and
reads ID 0x0B15_E481. It is built from a copy of the released sources with
revision 2's patches and its own (``parts/long_reach``, commits 0c0a6f8 and
d39f97b), so rtl/ and tb/ stay as released and the base part and its
revision rebuild unchanged (``runs/freeze.rst``).

The five steps of the specification on the first synthesis (52,066 cells,
15,302 registers) give an outline of 207.630 x 173.340 um, 35,991 um2, with
the base's notch and height. The hold queue's second bank takes a column of
its own in the upper arm, the bank row keeps the base's place so that the
drain stays within reach of the divider gates, and the 867 notch-edge pins
move east with the notch. One flow serves both parts, with the derivative's
outline, pins and macro count in ``flow/long_reach.tcl``; the base's routed
DEF stayed equal to release_2_3's. Static drop at the floorplan with the
1 GHz macro power was 0.79 %. The layout met every target in its first pass
(``runs/long_reach_01.rst``): setup +199.1 / +64.8 ps at SS, hold +5.0 ps at
FF, clk_core insertion 336.1 ps, 2,631 hold cells against a bar of 3,157,
and static drop 1.49 / 1.85 %. The bench walks 56 lines, fills the 64-entry
queue, checks that a full queue stalls m2s_req_ready alone, and measures
1.000 BISnp per cycle for hosts of 16, 20 and 32 ns at both grades
(``runs/bench_3_0.rst``). The record runs are signoff_12.

The release run release_3_0 signed off all six configurations with the
release bars from a clean checkout (``runs/release_3_0.rst``).

Release 2.3, metal revision 2
-----------------------------

Release 2.3 is metal revision 2 of both grades, a metal-only ECO on the base
layers of release 2.2. It mends two faults of the ECC reporting and sets
METAL_REV to 2 (ID 0x0B15_E002):

- CNT_ECC's two 16-bit counts now stop at 0xFFFF instead of wrapping.
- drain_poison is the logged poison OR the line's uncorrectable flag OR its
  metadata parity error, so a front end that stores poison with the line no
  longer stores corrupt data as good (*Burgasa-BISE interface*, "Metal
  revisions").

``rtl/`` and ``tb/`` stay as released in 2.2, and make still rebuilds and
signs off the base layout under ``signoff/bise.toml`` and
``signoff/bise_1ghz.toml``.
The change is the patch of commit 47323a4 in ``eco/metal_rev2``, which make
applies to a copy of the sources (``runs/freeze.rst``). It has its own bench
checks, a unit bench of the counters that drives each count to 0xFFFF, and a
mutant check of the changed lines (``runs/bench_2_3.rst``).

The ECO is a scripted stage on the rebuilt base database (``make
metal-rev2``, ``runs/metal_01.rst``). It maps the patched logic onto eight
spares in five groups and takes the incrementer's own carry for the "count
all ones" detection, two NOR2 a count. That leaves 74.6 ps of setup at SS and
1 GHz, so the detection is not registered. The uncorrectable flag crosses
the drain on a spare BUFx2, and METAL_REV bits 0 and 1 move to the other
cells of their tie pairs. The 28 changed nets are routed in a scratch session
in which every other net is held as special wiring, and their wires are
spliced into the patched DEF. No other wire, no cell and no clock tree branch
moves. Sign-off's frozen check reads 0 cells added, removed, moved or resized
and 28 nets rerouted. The hand-off's mask list, from a per-layer XOR of the
two GDS files, shows V1 to M7 changed and every base layer and M1 unchanged.

The release run release_2_3 rebuilt commit eda7f2f from a clean checkout with
an empty build folder and ran ``make signoff`` with the sign-off command's
release bars on all four configurations. It gave SIGNOFF PASS for bise,
bise_1ghz, bise_metal_rev2 and bise_metal_rev2_1ghz, with every project check
of both revisions and ``make handoff`` of both passing
(``runs/release_2_3.rst``). The base layout it rebuilt is that of release 2.2
(equal routed DEF).

The layout picture of the README at this release was the routed layout of
metal revision 2 in run release_2_3 (commit eda7f2f), drawn by ``make
route-picture``. At that scale it is the same image, byte for byte, as that
of the base layout of signoff_08.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds every view from the final database
(``build/pnr/8_eco.odb``) into ``build/handoff``, and those of metal revision
2 (``build/metal_rev2/pnr/9_metal.odb``) into ``build/handoff_metal_rev2``
with the changed-mask list ``bise_masks.txt``. It runs ``make check-views``
on each. ``make views-update`` copies a checked LEF, the models and the spare
map into ``views/``, and revision 2's into ``views/metal_rev2/`` with each
used spare marked. Sign-off's rebuilt check compares them with the rebuilt
ones on every run. The LEF and the timing models serve both grades, and only
the standalone functional constraints differ. The sizes below are those of
the signoff_08 layout. *Burgasa-BISE integration notes*, "Hand-off views",
gives the use of each view.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - size
   * - filled GDS that sign-off read
     - bise.gds
     - 88.9 MB
   * - LEF abstract (committed)
     - bise.lef, views/bise.lef
     - 0.39 MB
   * - timing models, func mode (committed)
     - bise_SS.lib, bise_FF.lib, in views/
     - 6.2 and 6.4 MB
   * - netlist without and with physical-only cells
     - bise.v, bise_physical.v
     - 8.2 and 14.9 MB
   * - parasitics at SS, TT and FF
     - bise_SS.spef, bise_TT.spef, bise_FF.spef
     - 53.2 MB each
   * - standalone constraints
     - bise_func.sdc (800 MHz), bise_1ghz_func.sdc (1 GHz), bise_shift.sdc
       (both)
     - 0.9, 0.9 and 1.1 MB
   * - spare map (committed)
     - bise_spares.csv, views/bise_spares.csv
     - 0.10 MB

Release 2.2, base layers with spare cells
-----------------------------------------

Release 2.2 is the base-layer release of both grades. It carries spare cells
and a metal revision field, and closes the last bench items.

A fault found after the base layers are released can now be mended in metal.
71 spare groups of 17 cells (x1 gates, a scan flop, a resettable flop with
its scan mux, and their own ties) stand on a lattice over the rows, so that
every placed register and logic cell lies within 20 um of a group's middle
(18.6 um at most, ``make spare-reach``), for 1.7 % of the cell area. The
spare flops hang on the ungated clock of their domain and sit in the scan
chains. The ID register's bits 3:0 are METAL_REV, 1 in the base layers, set
by four pairs of tie cells that a metal revision rewires. The ID therefore
still reads 0x0B15_E001, and software matches bits 31:4. This is the one RTL
change of the release, commit a5ed48c (``runs/freeze.rst``). ``make
handoff`` writes the spare map (``views/bise_spares.csv``), and
*Burgasa-BISE integration notes*, "Spare cells and metal revision", says how
a metal fix uses it (``runs/spares_01.rst``).

The four bench items open since release 1.1 are closed in the testbench's
existing twelve runs, each with its outcome stated first in *Burgasa-BISE
interface* or *Burgasa-BISE specification* (``runs/bench_2_2.rst``):

- the drain's read-ahead and the first drained line after rst_mem_n
- the close of an epoch after its last BIRspI, and which MemWr it still logs
- random snoop-filter latency with the link model's ready-alternation check
  on
- the BISnp rate with hosts of a fixed 16 ns and 20 ns, judged against the
  rate formula of *Burgasa-BISE specification*, "Conflict-table depth"

No check found an RTL fault.

Against release 2.1 the layout places 58,934 cells against 57,428, and
9,471.5 um2 of cells against 9,274.3. The difference is the spares' 1,207
cells and 156.3 um2, 201 more hold cells (2,696, within the bar of 2,750)
and 98 other cells. The netlist itself changed with the metal revision
field, and the same flow without spares places 57,821 cells with 3,017 hold
cells on it, so the rise beyond the spares follows the netlist. The first
layout with spares put the metadata bank on a late feed of the clock tree,
346.2 ps at SS against the 350 ps limit. Each macro now takes the earliest
of the leaf feeds near it, and clk_core's insertion is 331.1 ps.

Power on the workload is 68.96 mW at 800 MHz and 85.90 mW at 1 GHz, against
68.70 and 85.57 mW. The spare cells draw 0.13 and 0.16 mW, and the clock
network, which now drives 142 more clock pins, 0.22 and 0.26 mW more. That
rise was not split between the spares and the new tree.

The base layout is signed off under two configurations. ``signoff/bise.toml``
at 800 MHz keeps the specification's limits unchanged, and
``signoff/bise_1ghz.toml`` at 1 GHz derives the periods, uncertainty, port
budgets and macro power from the faster clock. Run signoff_08 (commit
885df83) gave SIGNOFF PASS for bise and for bise_1ghz, with every project
check of ``make signoff`` passing for both grades and the hand-off views
checked (``runs/signoff_08.rst``). The release run release_2_2 rebuilt commit
22e1537 from a clean checkout with an empty build folder and ran both
configurations with the sign-off command's release bars. It gave SIGNOFF PASS
for bise and for bise_1ghz on the same layout (equal routed DEF) with the
same figures, every project check passing and the hand-off views checked
(``runs/release_2_2.rst``). The one open item in ``signoff/pending`` is a
'tool:' row, because the router marks every pin on the notch edges (see
"Known weaknesses" in ``README.rst``).

Clock crossings and reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The clock report times the clock arrival at both ends of every core-to-divided
crossing flop pair, SRAM clock pins included, on the routed layout with
extracted wires, one corner a session, under the constraints of each grade.
In signoff_08 all 1,342 pairs are within 80 ps at both grades. The worst is
29.2 ps at SS and 19.7 ps at FF, both from the clock pin of data bank 0 to
``u_drain.read_line[92]``.

The bench run clock_ratio shows that both dividers leave reset with drain_clk
and reg_clk rising together with clk_core, and that a burst crosses both
ratios intact. It makes six block resets from random points of a clk_core
cycle, then drains a burst of 64 logged lines at full rate and reads counters
on clk_reg while they move. In signoff_08 it passed at both grades on the RTL
(bench) and on the synthesized and the final netlists (gatesim), each from
three random start states and from all ones.

Release 2.1, hold recovery
--------------------------

Release 2.1 recovered the area and power that hold repair had taken, on the
layout of both grades. The RTL, the synthesized netlist, the outline, the
pins, the testbench and every margin are those of release 2.0.

The layout of release 2.0 carried 11,638 cells added for hold (11,476 hold
buffers and 162 shift-mode delay cells), 17 % of its placed cells. By
endpoint class (``runs/hold_01.rst``) they stood on scan hops between two
leaves of the clock tree (5,247), behind input ports (2,682), at SRAM inputs
(2,047) and between registers (1,150). Global route and the ECO had added
2,561 of them, and a trial showed why. Once any end misses, the repair pads
every end near the margin too. Each class is now mended at its cause
(``runs/hold_02.rst``):

- The scan chains are ordered again by clock leaf once the tree stands.
- Each short SRAM input, input port and scan hop gets one of the kit's delay
  cells sized to its need.
- Hold repair mends only the ends that miss the margin.

The layout carries 2,495 hold cells and 57,428 placed cells of 9,274.3 um2,
against 66,616 cells of 10,043.9 um2. Run signoff_07 (commit af46594) gave
SIGNOFF PASS for bise and for bise_1ghz. The release run release_2_1 rebuilt
commit 98a057f from a clean checkout and gave SIGNOFF PASS for both with the
release bars, on a layout equal to signoff_07's (routed DEF SHA-256
789b17c6...) with the same figures (``runs/release_2_1.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - 800 MHz
     - 1 GHz
   * - setup at SS
     - +164.2 ps
     - +34.2 ps
   * - hold at FF, both modes
     - +7.9 ps
     - +7.9 ps
   * - power on the workload, TT
     - 68.70 mW
     - 85.57 mW
   * - static IR drop, VDD
     - 1.16 %
     - 1.44 %

Release 2.0, the 1 GHz grade
----------------------------

Release 2.0 added the 1 GHz grade without SLVT or an RTL change
(``runs/grade_01.rst``), on one layout for both grades. The RTL and the
testbench are those of release 1.1. The release 1.1 layout missed 1 GHz by
188.5 ps, in the tracker's issue loop, the conflict-table match and the
register counters. Synthesis at the 1 GHz period maps the issue loop 12
gates deep where it was 20, and the layout's repair puts LVT on the paths
that need it. The loop keeps its one-cycle recurrence, so the BISnp rate
stays at one per cycle. The netlist's area did not grow (14,443.4 against
14,445.1 um2), so the outline of release 1.0 stays.

The layout is synthesized, placed, repaired and routed against the 1 GHz
constraints and signed off under ``signoff/bise.toml`` (800 MHz) and
``signoff/bise_1ghz.toml`` (1 GHz). The release run release_2_0 rebuilt
commit c1ae73c from a clean checkout and gave SIGNOFF PASS for bise and for
bise_1ghz with the release bars, every project check passing for both grades
and the hand-off views checked (``runs/release_2_0.rst``). Its figures equal
those of signoff_06 (commit 6c796ff).

.. list-table::
   :header-rows: 1

   * - figure
     - 800 MHz
     - 1 GHz
   * - setup at SS, func
     - +170.5 ps
     - +32.5 ps
   * - hold at FF, func and shift
     - +9.5 ps
     - +9.5 ps
   * - power on the workload, TT
     - 69.47 mW
     - 86.54 mW
   * - static IR drop, VDD
     - 1.16 %
     - 1.44 %
   * - placed cells, die area
     - 66,616, 32,995 um2
     - 66,616, 32,995 um2

Release 1.1, the bench
----------------------

Release 1.1 is a verification release of the release 1.0 layout. It adds to
the testbench what release 1.0 lacked against the specification's own
verification rules (``runs/bench_1_1.rst``):

- hosts that write back in answer to a BISnp, with the
  host_answers_before_writeback case replayed
- transfers in the first cycle after each reset
- register requests dropped by rst_reg_n
- random snoop-filter latency
- a check of the log banks' enables, which catches the last mutant survivor
- every bench run in the four-state simulator

No new check found a design fault, so the RTL, the constraints and the layout
scripts are those of release 1.0, and the layout is the same. The release run
release_1_1 rebuilt commit 3b376ac from a clean checkout and gave SIGNOFF
PASS with the release bars (30 checks passed, record 21 of 21), with every
project check and the check of the hand-off views passing
(``runs/release_1_1.rst``). Its figures equal those of signoff_05 (commit
48f3c74), and its layout figures those of signoff_04 and release_1_0. Power
on the workload is 69.5 mW, coverage 100 % of lines and 99.4 % of branches,
and mutants 30 of 30 and 20 of 20.

Release 1.0
-----------

The release run release_1_0 rebuilt commit 3b65119 from a clean checkout and
gave SIGNOFF PASS with the release bars (30 checks passed, with frozen,
antenna, levels and faults not applicable). Its layout and figures are those
of signoff_04 (commit 26bf5e3). Every project check of ``make signoff``
passed: the clock report at SS and FF, the shift-mode hold report, the
floorplan check, the router-marker check, scan shift through all 16 chains,
the four-state reset check, the cell mix and the check of the hand-off views
(``runs/release_1_0.rst``). Setup slack is +66.2 ps (func, SS), hold slack
+9.0 ps (FF, both modes), static IR drop 1.16 %, power on the workload at TT
68.6 mW, with 67,708 placed cells.

The RTL was frozen at commit 146301c. It has changed twice since, each time
with its reason recorded in ``runs/freeze.rst``, in commits 8852f10 (before
this release) and a5ed48c (release 2.2). The outline was derived once more
from the netlist of commit 8852f10 and stays in every later release. It is an
L of 190.350 x 173.340 um (32,995 um2) with a 90.180 x 51.030 um notch in the
north-east corner and 1.08 um core margins, at 53.0 % starting utilization,
stated in ``flow/settings.tcl``. The 2,416 signal pins are stated in
``flow/pins.csv``. The floorplan check fails when a run differs from either.
