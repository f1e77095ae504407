rev4_01: layouts of bise revision 4 and bise_long_reach revision 2
==================================================================

Each part is laid out anew from its patched sources by the flow and settings
of its released layout: revision 3's for bise (``flow/rev3.tcl``) and the
derivative's for bise_long_reach (``flow/long_reach.tcl``), on the same
outlines, pins, macro places and grids. Synthesis gives 47,146 cells for
revision 4 (revision 3: 44,288) and 57,487 for bise_long_reach revision 2,
most of the growth in the walker's compare of its next line with every
conflict-table entry.

First runs
----------

Three runs stopped or failed before the layouts were final, each on a flow
step that the new netlists met for the first time:

- The placement check stopped on two unconstrained ends, the first stages
  of the new root-clock synchronizers of rst_mem_n and rst_reg_n. They are
  bounded by the reset pins' set_max_delay as the domain synchronizers are,
  and the settings now accept them.
- Revision 4's shift-hold step stopped with ``m2s_rwd_data[235] has no port
  buffer of its own``: the tree stage's hold repair had put an HB1xp67
  between the port and its buffer. The step now steps over a hold repair
  buffer there, as it did over a hold delay cell.
- Sign-off's electrical check failed on revision 4 with ``fail
  port_buffers: 1 ports meet logic with no buffer or pad between:
  drain_ready``. Placement repair had buffered drain_ready, buffer_ports took
  that buffer for the port's own, and timing repair removed it. The repair
  stage now gives such a port its buffer back (``input_drain_ready``), kept
  dont_touch since the tree stage's repair removed the first one too. The
  same happened to scan_in[11] in bise_long_reach revision 2, where sign-off
  did not flag it.

The second record run of revision 4 failed hold in the shift mode at FF by
a tenth of a picosecond:

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 1325 s
         fail hold/shift/FF: -9.1e-05 ns (at least 0), reg_wdata[20] to u_regs.request_data[20]$_DFF_P_/D;
         1 of 25047 endpoints miss, by 9.1e-05 ns in all

The flow read +0.38 ps there after routing (``shift_routed_fast.txt``), from
5 ps or more at the shift stage, whose margin it is. Routing took about 5 ps
from that input, and the routed database is repaired in the functional mode
only. Revision 4's settings (``flow/rev4.tcl``) raise the shift stage's
margin to 10 ps, and the layout was run again from the floorplan.

The first record run of revision 4 stopped on its design files: the
configurations named revision 3's (``design_rev3.json``), so the earlier
function checks in the working checkout had run revision 3's bench on
revision 3's sources, and the clean clone had neither. Commit b54e4a0 names
revision 4's, and the function checks were run again in the record runs.

The third record run of revision 4 failed electrical at SS on three
log-input flops:

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst u_log.g_input[0].entry[347]$_DFF_P_/D 0.3238 ns (at most 0.32),
   u_log.g_input[1].entry[347]$_DFF_P_/D 0.3238 ns (at most 0.32)

The ECO stage's own extraction had them under the limit, and its repair
aims at the limit. For revision 4 it now aims at 300 ps (``flow/eco.tcl``):
the routed database then showed 47 slew misses against 300 ps, and the
repair mended them with hold +10.1 ps and setup +41.1 ps on its estimate.
Only the ECO stage was run again.

Final layouts
-------------

Both parts were laid out again with the three-stage core synchronizer
(faults_01), revision 4 also with its shift-stage margin of 10 ps. From the
project's checks on the final layouts (``make rev4-checks``, ``make
long-reach-rev2-checks`` and its remaining steps run with ``make -k``):

.. list-table::
   :header-rows: 1

   * - figure
     - revision 3 (release 4.0)
     - revision 4
     - bise_long_reach (release 3.1)
     - bise_long_reach revision 2
   * - synthesized cells
     - 44,288
     - 47,146
     - 51,820
     - 57,487
   * - starting utilization (at most 53 %)
     - 53.0 %
     - 53.9 %, OPEN
     - 52.8 %
     - 54.4 %, OPEN
   * - placed utilization with taps (flow limit 70 %)
     - not taken here
     - 60.7 %
     - not taken here
     - 61.6 %
   * - clk_core insertion SS / FF, ps (at most 350)
     - 331.8 / 207.6
     - 340.8 / 215.0
     - 331.4 / 204.9
     - 354.5 / 222.8, FAIL at SS
   * - clk_mem, clk_reg insertion SS, ps (at most 420)
     - 336.5, 310.4
     - 321.8, 306.9
     - 340.0, 318.6
     - 360.2, 335.3
   * - skew clk_core / clk_mem / clk_reg SS, ps
     - 40.4 / 39.8 / 13.1
     - 48.7 / 29.0 / 7.4
     - 25.1 / 25.6 / 7.2
     - 23.0 / 29.3 / 4.5
   * - worst crossing pair SS / FF, ps
     - 45.2 / 33.5
     - 31.2 / 23.8
     - 21.2 / 15.8
     - 20.1 / 18.0
   * - hold cells (bar)
     - 2,300 (2,750)
     - 2,591 (2,750), input ports 795
     - 2,917 (3,157)
     - 2,766 (3,157)
   * - spare groups, farthest cell
     - 69, 18.8 um
     - 67, 18.68 um
     - 77, 19.1 um
     - 74, 18.50 um
   * - static drop at the floorplan (macros only)
     - not taken here
     - 0.68 %
     - not taken here
     - 0.79 %
   * - idle power TT, 800 MHz / 1 GHz, mW
     - 8.07 / 9.78
     - 8.14 / 9.87 (bounds 8.40 / 10.13)
     - 8.40 / 10.13
     - 8.64 / 10.43, clock network 3.03 / 3.79 against release 3.0's 2.93 / 3.67, FAIL
   * - SLVT share
     - 0.04 %
     - 0.16 %
     - 0.05 %
     - 0.21 %

Revision 4 passes every project check, with the starting utilization
OPEN: router markers (only the 1,734 at the notch edges), spare reach,
static drop, shift-mode hold after routing (no input under 10 ps), scan
shift (16 chains, the clock and reset block's 17 flops off them), four-state
reset check, cell mix, the bench in four states at both grades, macro clock
gating on the RTL and on the final netlist at both grades (12 of 12 pins),
idle power, the divider gate enables of the final netlist and the hold
cells. Its hand-off LEF equals the base's in size, 2,418 pins and 2,451
shapes (``make rev4-dropin``).

bise_long_reach revision 2 fails two of its own checks on its final layout:

.. code-block:: text

   clk_core     12925     331.5     354.5     354.5     350      23.0      80
   FAIL clk_core insertion 354.5 ps over 350 ps
   clock network        2.9342   +0.0997 FAIL     3.6663   +0.1247 FAIL
   IDLE POWER FAIL

Its layout with the two-stage synchronizer had 327.9 ps and 2.86 / 3.57 mW.
The layout with the third stage came out about 30 ps later at every sink
(earliest 331.5 against 300.8 ps), so the tree's root path changed, not its
balance; the tree was not examined further and no layout run was left to
mend it. Its shift-mode hold at FF reads +0.5 ps in sign-off, under the
+5.0 ps that the derivative keeps, from the same input class that revision
4's 10 ps shift margin mended. Every other check passes, and its hand-off LEF
equals release 3.0's (``make long-reach-rev2-dropin``, 2,454 shapes).
Against release 3.0's macro clock arrivals all 16 gated pins now lie more
than 5 ps away at SS (the row macro-pin-arrival).

Left open
---------

- The starting utilization of both parts (``signoff/pending``,
  starting-utilization).
- bise_long_reach revision 2's clk_core insertion, idle clock network and
  shift-mode hold at FF (``signoff/pending``, lr2-layout).
- The router's markers at the notch pins were looked at again on both
  layouts, with the same 1,734 markers, and stay a 'tool:' row.
