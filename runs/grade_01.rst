grade_01: the 1 GHz trial
=========================

RTL, layout scripts and settings of release 1.1, with the layout constraints
at the 1 GHz grade (commit 2dbdb81): clk_core 1,000 ps, clk_mem 2,000 ps,
clk_reg 4,000 ps, setup uncertainty 32 / 64 / 128 ps and the port budgets at
their shares of those periods. Nothing else changed. Synthesis, placement,
global route, routing and the ECO ran with the flow's fixed four threads.
Setup is at SS, in ps, from ``make path-groups`` (scripts/path_groups.tcl)
and, for the routed layout, from the same script on extracted wires.

Before the trial, the release 1.1 layout (signoff_05) was read against the
1 GHz functional constraints. It misses by 188.5 ps, in the tracker's issue
loop and the register counters above all:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1 layout at 800 MHz
     - release 1.1 layout at 1 GHz
     - trial, placed (ideal clocks)
     - trial, global route
     - trial, routed
   * - issue loop (issue_head to issue_count and the address read)
     - +53.5
     - -188.5 (35 failing)
     - +103.8
     - +41.4
     - +58.0
   * - CAM match and hold-or-forward
     - +157.0
     - -85.0 (28)
     - +271.1
     - +88.3
     - +88.7
   * - RwD to ha_rwd
     - +133.4
     - +3.4
     - +73.5
     - +32.5
     - +45.8
   * - SRAM paths on clk_core
     - +360.4
     - +118.4
     - +294.9
     - +236.2
     - +227.8
   * - SRAM paths on clk_mem
     - +777.1
     - +543.1
     - +609.9
     - +550.6
     - +537.4
   * - other port paths
     - +136.5
     - +9.7
     - -51.1 (2)
     - +28.8
     - +37.5
   * - other (counters, tracker allocation, drain)
     - +57.2
     - -184.8 (750)
     - -43.2 (1)
     - +17.3
     - +23.4
   * - SLVT share of placed cells
     - 0.01 %
     - 0.01 %
     - 0.13 %
     - 0.04 %
     - 0.04 %

Synthesis at the 1 GHz period closes every group. It mapped 44,180 cells
(44,139 at 800 MHz) of 14,443.4 um2 (14,445.1), with 744 SLVT cells (1.7 %),
and met its own estimate with 4 ps to spare. The issue loop's worst path, 20 gates
after the flop at 800 MHz, came out 12 deep, and the register counters, whose
32-bit increments were ripple chains of OR2 cells at 800 MHz, are no longer
near the worst paths. The layout's repair, which may use LVT but not SLVT, remapped
the synthesized SLVT cells to RVT and LVT and put LVT on the paths it
repaired: 3,329 LVT logic gates (flops, clock gates, scan muxes and buffers
not counted) against 1,643 at release 1.1. The two
placed misses are a layout-only budget (scan_en, which the flow times against
clk_core to size its tree) and a drain path on clk_mem, and repair closed both
before global route.

On the routed layout the worst path is the tracker's allocation
(entry_valid to allocate_index, +23.4 ps in the flow's timing). Sign-off
timing on this layout, with ``signoff run --only
slack,clocks,electrical,sdc,constrained,exceptions`` for each configuration,
passed every item at both grades:

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS
     - hold
     - clocks, electrical, sdc, constrained, exceptions
   * - bise (800 MHz)
     - +170.5
     - +9.5
     - pass
   * - bise_1ghz (1 GHz)
     - +32.5
     - +9.5
     - pass

So SLVT was not needed, and no RTL change either: the issue loop closes at
1 GHz with 58.0 ps in the flow's timing and keeps its one-cycle recurrence.
The netlist's area did not grow, so the outline of release 1.0 stays, at
53.0 % starting utilization. The trial's layout is the candidate for
release 2.0 and goes to a whole sign-off of both grades (signoff_06).

Not checked in this run: power, IR drop, DRC, LVS and the bench on the
netlists, which the whole sign-off runs.
