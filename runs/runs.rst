Runs
====

WNS and TNS are setup at SS, hold WNS the worse of SS and FF, in ps. Figures
before routing rest on estimates, and routed ones on extracted wires.
Router markers count every marker the router left, the 1,734 end-of-line
markers at the notch pins included (route_01 explains them). Area is that of
cells and macros as the tools report it, with utilization over the core's
bounding box.

``runs/history.rst`` describes each release, newest first, with the runs
behind it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - router markers
     - area (um2) / util.
   * - place_01
     - 1f4d9c2
     - placement, ideal clocks
     - -87.8
     - -951
     - not repaired
     -
     -
     - 17,240 / 51 %
   * - place_02
     - 45d0ee2
     - placement, ideal clocks
     - +60.1
     - 0
     - -9.8, not repaired
     -
     -
     -
   * - cts_01
     - before 4b8c505
     - clock tree, hold repaired
     - +40.4
     - 0
     - +5.2
     -
     -
     - 18,340 / 54 %
   * - route_01
     - before 4b8c505
     - routed and filled
     - +139.5
     - 0
     - -41.7
     - 0
     - 1,752
     - 18,377 / 54 %
   * - route_02
     - a571030
     - routed and filled, GDS
     - +177.9
     - 0
     - -39.5
     - 0
     - 1,735
     - 18,534 / 55 %
   * - route_02, third run
     - a571030 and stacked bank gap
     - detailed route stopped
     - +47.0 (global route)
     - 0
     - +0.1 (global route)
     - 0
     - 114 when stopped
     -
   * - route_03
     - 3c76f0a
     - routed and filled, GDS
     - +72.7
     - 0
     - +5.2
     - 0
     - 1,734
     - 18,507 / 54 %
   * - route_04
     - 94f03d3
     - routed and filled, GDS
     - +109.5
     - 0
     - +5.3
     - 0
     - 1,734
     - 18,695 / 55 %
   * - route_05, stopped run
     - 49bf262
     - detailed route stopped
     - +48.3 (global route)
     - 0
     - -4.6 (global route)
     - 0
     - 116 to 178 when stopped
     -
   * - route_05
     - c018c1f
     - routed and filled, GDS
     - +42.6
     - 0
     - +5.6
     - 0
     - 1,734
     - 18,614 / 54 %
   * - route_06
     - b363fe3
     - routed and filled, GDS
     - +125.8
     - 0
     - +7.4 (func), -50.9 (shift)
     - 0
     - 1,734
     - 18,663 / 55 %
   * - signoff_01
     - d451494
     - whole sign-off run, SIGNOFF FAIL (9 checks)
     - +86.6
     - 0
     - +5.0 (func), -93.2 (shift)
     - 0
     - 0 counted by sign-off
     - 18,373 / 54 %
   * - route_07
     - 9611fc2
     - routed and filled, GDS
     - +95.3
     - 0
     - +7.4
     - 1
     - 1,734
     - 18,658 / 55 %
   * - route_08
     - f8d13c7
     - routed and filled, GDS
     - +38.1
     - 0
     - +7.5 (func), +7.5 (shift, sign-off)
     - 2
     - 1,734
     - 18,667 / 55 %
   * - signoff_02
     - f8d13c7
     - whole sign-off run, SIGNOFF FAIL (ir only)
     - +106.2
     - 0
     - +7.5 (func and shift)
     - 0
     - 0 counted by sign-off
     - 18,533 / 54.6 %
   * - route_09
     - 903cd88
     - routed and filled, GDS
     - +60.0
     - 0
     - +5.8 (flow), +5.4 (func and shift, sign-off)
     - 7
     - 1,734
     - 18,693 / 55 %
   * - signoff_03
     - 5e3c192
     - whole sign-off run, SIGNOFF PASS; own clock report fails (353.0 ps)
     - +72.8
     - 0
     - +5.4 (func and shift)
     - 0
     - 0 counted by sign-off
     - 18,560 / 54.7 %
   * - route_10
     - b1f75f2
     - routed and filled, GDS; sign-off slack and clocks only
     - +113.7
     - 0
     - +6.3 (func and shift)
     - 9 tracks in the last global-route pass
     - 1,734 (notch only)
     - 18,827 um2
   * - eco_01
     - 26e1891
     - routed, ECO stage; sign-off slack, clocks, electrical
     - +131.5
     - 0
     - +6.4 (FF)
     -
     - 1,734 (notch only)
     -
   * - route_11
     - 38ea49d
     - routed; notch pin trial, DRC deck read
     - +43.5 (trial), +116.9
     - 0
     - +5.9 (trial)
     -
     - 0 (trial), 1,734
     -
   * - signoff_04
     - 26bf5e3
     - whole sign-off from a clean checkout, SIGNOFF PASS, own checks pass
     - +66.2
     - 0
     - +9.0 (FF, both modes)
     - 0
     - 1,734 (notch only)
     - 17,587 / 55.0 %
   * - release_1_0
     - 3b65119
     - release run from a clean checkout, SIGNOFF PASS with the release bars, own checks and views pass
     - +66.2
     - 0
     - +9.0 (FF, both modes)
     - 0
     - 1,734 (notch only)
     - 17,587 / 55.0 %
   * - signoff_05
     - 48f3c74
     - whole sign-off of the release 1.1 bench on the release 1.0 layout, SIGNOFF PASS, own checks pass
     - +66.2
     - 0
     - +9.0 (FF, both modes)
     - 0
     - 1,734 (notch only)
     - 17,587 / 55.0 %
   * - release_1_1
     - 3b376ac
     - release run from a clean checkout, SIGNOFF PASS with the release bars, own checks and views pass
     - +66.2
     - 0
     - +9.0 (FF, both modes)
     - 0
     - 1,734 (notch only)
     - 17,587 / 55.0 %
   * - grade_01
     - 2dbdb81
     - release 1.1 layout read at 1 GHz, routed, extracted (flow timing)
     - -188.5
     - 813 endpoints
     -
     -
     -
     - 17,587 / 55.0 %
   * - grade_01
     - 2dbdb81
     - 1 GHz: placement, ideal clocks
     - -35.1
     - -61
     - not repaired
     -
     -
     - 16,330 / 51 %
   * - grade_01
     - 2dbdb81
     - 1 GHz: global route, propagated clocks
     - +19.6
     - 0
     - +6.0 (FF)
     - 0
     -
     - 17,530 / 54 %
   * - grade_01
     - 2dbdb81
     - 1 GHz: routed and ECO, flow timing on extracted wires; sign-off timing +32.5 (1 GHz) and +170.5 (800 MHz), hold +9.5
     - +23.4
     - 0
     - +10.2 (FF)
     - 0
     - 1,734 (notch only)
     - 17,530 / 54 %
   * - signoff_06
     - 6c796ff
     - whole sign-off of both grades on the 1 GHz layout, SIGNOFF PASS for bise and bise_1ghz, own checks pass
     - +32.5 (1 GHz), +170.5 (800 MHz)
     - 0
     - +9.5 (FF, both modes)
     - 0
     - 1,734 (notch only)
     - 17,505 / 54.7 %
   * - release_2_0
     - c1ae73c
     - release run from a clean checkout, SIGNOFF PASS with the release bars for bise and bise_1ghz, own checks of both grades and views pass
     - +32.5 (1 GHz), +170.5 (800 MHz)
     - 0
     - +9.5 (FF, both modes)
     - 0
     - 1,734 (notch only)
     - 17,505 / 54.7 %
   * - hold_01
     - e3697af
     - measurement of the release 2.0 layout: hold cells by class and stage, hold before repair, power by group
     -
     -
     - +9.5 (FF, sign-off of release 2.0)
     -
     -
     - 17,505 / 54.7 %
   * - hold_02
     - between e3697af and f1cd816
     - four trials to the ECO (A to D): chains by leaf, delay cells, hold repair of missed ends only
     - +31.3 (D, flow, 1 GHz)
     - 0
     - +10.2 (D, flow, FF)
     - 0
     - 1,734 (notch only, each trial)
     - 16,735 / 52.4 % (D)
   * - signoff_07
     - af46594
     - whole sign-off of both grades on the layout with hold recovery, SIGNOFF PASS for bise and bise_1ghz, own checks pass
     - +34.2 (1 GHz), +164.2 (800 MHz)
     - 0
     - +7.9 (FF, both modes)
     - 0
     - 1,734 (notch only)
     - 16,735 / 52.4 %
   * - release_2_1
     - 98a057f
     - release run from a clean checkout, SIGNOFF PASS with the release bars for bise and bise_1ghz, own checks of both grades and views pass
     - +34.2 (1 GHz), +164.2 (800 MHz)
     - 0
     - +7.9 (FF, both modes)
     - 0
     - 1,734 (notch only)
     - 16,735 / 52.4 %
   * - bench_2_2
     - 11d45c6 to d5171b1 (merged in 69e09b1)
     - testbench only: the last four bench items and the ID fields in the twelve runs, both grades, four-state at seeds 1 to 20, coverage and mutants
     -
     -
     -
     -
     -
     -
   * - spares_01
     - 8caf89d to 8095e0f
     - spare groups settled at placement, then ten trials to the ECO on the clock of the macros and the hold cells (nearest feed, no spares, tree options, feed rules)
     - +66.4 (taken, flow, 1 GHz)
     - 0
     - +10.1 (taken, flow, FF)
     - 0
     - 1,734 (notch only, each routed trial)
     - 16,932 / 53.0 % (taken)
   * - signoff_08
     - 885df83
     - whole sign-off of both grades on the base-layer layout, SIGNOFF PASS for bise and bise_1ghz, own checks pass
     - +72.2 (1 GHz), +202.2 (800 MHz)
     - 0
     - +7.2 (FF, func)
     - 0
     - 1,734 (notch only)
     - 16,932 / 53.0 %
   * - release_2_2
     - 22e1537
     - release run from a clean checkout, SIGNOFF PASS with the release bars for bise and bise_1ghz, own checks of both grades and views pass
     - +72.2 (1 GHz), +202.2 (800 MHz)
     - 0
     - +7.2 (FF, func)
     - 0
     - 1,734 (notch only)
     - 16,932 / 53.0 %
   * - refreg_01
     - 3f9ff6d
     - measurement only: clk_core at the port budgets' reference registers of the hand-off and of sign-off, SS and FF, both grades, on the release 2.2 layout; at FF sign-off's arrives 2.3 ps (late) before ours
     -
     -
     -
     -
     -
     -
   * - metal_01
     - 5b08cf3
     - metal revision 2 ECO stage, two mappings: the first missed by 4.3 ps at 1 GHz on the poison path, the second (a BUFx2 across the drain) taken
     - +66.4 (flow, 1 GHz), +199.2 (800 MHz)
     - 0
     - +9.7 (flow, FF)
     - 0
     - 1,734 (notch only)
     - 16,932 / 53.0 %
   * - bench_2_3
     - d3a415d
     - function checks of metal revision 2 on the patched copy: 12 of 12 runs at both grades, coverage 100 % / 99.4 %, mutants 30 of 30 and 20 of 20, counter unit bench and 13 own mutants of the changed lines caught
     -
     -
     -
     -
     -
     -
   * - signoff_09
     - 7b0c01c
     - whole sign-off of bise_metal_rev2_1ghz before the bench patch: frozen (after the layers fix), equiv, rtl, slack, DRC and LVS pass; bench-dependent checks fail on the released bench, as expected
     - +72.8 (1 GHz)
     - 0
     - +7.0 (FF)
     - 0
     - 1,734 (notch only)
     - 16,932 / 53.0 %
   * - signoff_10
     - 4a5d048
     - record run of all four configurations from a clean checkout, SIGNOFF PASS for bise, bise_1ghz, bise_metal_rev2 and bise_metal_rev2_1ghz, own checks of both revisions and hand-off pass (after a refused first release run with --record)
     - +72.8 / +202.8 (rev. 2), +72.2 / +202.2 (rev. 1)
     - 0
     - +7.0 (rev. 2, FF), +7.2 (rev. 1)
     - 0
     - 1,734 (notch only)
     - 16,932 / 53.0 %
   * - release_2_3
     - eda7f2f
     - release run from a clean checkout with the release bars, SIGNOFF PASS for all four configurations, own checks of both revisions and hand-off pass
     - +72.8 / +202.8 (rev. 2), +72.2 / +202.2 (rev. 1)
     - 0
     - +7.0 (rev. 2, FF), +7.2 (rev. 1)
     - 0
     - 1,734 (notch only)
     - 16,932 / 53.0 %
   * - long_reach_01
     - 8d3f9df
     - first synthesis and layout of bise_long_reach through the ECO stage, every flow target met in the first pass (52,066 cells, 207.630 x 173.340 um, IR at the floorplan 0.79 %)
     - +54.3 (flow, 1 GHz), +200.2 (800 MHz)
     - 0
     - +10.1 (flow, FF)
     - 0
     - 1,734 (notch only)
     - 18,886 / 53.7 %
   * - signoff_11
     - 8d3f9df
     - sign-off of bise_long_reach_1ghz before its bench patch, every check but the bench-dependent ones and the record: 19 pass, goals fail for want of the bench's figures
     - +64.8 (1 GHz)
     - 0
     - +5.0 (FF)
     - 0
     - 1,734 (notch only)
     - 18,886 / 53.7 %
   * - bench_3_0
     - d39f97b
     - the derivative's bench: 12 of 12 runs at both grades, 16, 20 and 32 ns hosts at 1.000, coverage 100 % / 99.4 %, mutants 30 of 30 and 20 of 20, each new check seen to fail on a bad input
     -
     -
     -
     -
     -
     -
   * - signoff_12
     - ffe8935
     - record runs of bise_long_reach and bise_long_reach_1ghz, SIGNOFF PASS each, own checks of the derivative pass
     - +199.1 / +64.8
     - 0
     - +5.0 (FF)
     - 0
     - 1,734 (notch only)
     - 18,886 / 53.7 %
   * - release_3_0
     - 8f6cd1a
     - release run from a clean checkout with the release bars, SIGNOFF PASS for all six configurations (bise, bise_1ghz, bise_metal_rev2, bise_metal_rev2_1ghz, bise_long_reach, bise_long_reach_1ghz), own checks and hand-off of every part and revision pass (after a first run of 7c4e431 that left the derivative out)
     - +199.1 / +64.8 (derivative), +202.2 / +72.2 (base)
     - 0
     - +5.0 (derivative, FF), +7.2 (base)
     - 0
     - 1,734 (notch only)
     - 18,886 / 53.7 % (derivative)
   * - idle_01
     - 5072401
     - idle power of the release 3.0 layout by group at both grades, 44.01 / 54.65 mW (macros 35.85 / 44.46); the idle stimulus and power script seen to fail on ten bad inputs
     -
     -
     -
     -
     -
     -
   * - power_01
     - 0dabdf4
     - 16 macro clock gates and the hold queue's list gate laid out; four tree-stage arrangements, the gates on the branch buffers' input net taken; workload power 58.53 mW at 800 MHz, idle 8.40 / 10.13 mW; macro pins within 5 ps of release 3.0's missed
     - +182.9 (800 MHz)
     - 0
     - +9.1 (FF)
     - 0
     - 1,734 (notch only)
     - 18,898 / 53.7 %
   * - gating_01
     - 0dabdf4
     - gating check on the RTL and both grades' final netlist, 16 of 16 pins, no violation in the workload, release and idle runs; seen to fail with a gate forced open, one forced closed, a coarse enable that misses an access and a bypassed gate
     -
     -
     -
     -
     -
     -
   * - signoff_13
     - 5072401
     - record runs of the gated bise_long_reach and bise_long_reach_1ghz, SIGNOFF PASS each, every own check of the derivative passes; workload power 58.53 / 72.79 mW
     - +182.9 / +52.9
     - 0
     - +9.1 (FF)
     - 0
     - 1,734 (notch only)
     - 18,898 / 53.7 %
   * - release_3_1
     - 60a5f5d
     - release run from a clean checkout with the release bars, SIGNOFF PASS for all six configurations, own checks (gating and idle power included) and hand-off of every part and revision pass, base and revision 2 DEFs and masks equal to release_2_3's, the derivative's DEF equal to signoff_13's
     - +182.9 / +52.9 (derivative), +202.2 / +72.2 (base)
     - 0
     - +9.1 (derivative, FF), +7.2 (base)
     - 0
     - 1,734 (notch only)
     - 18,898 / 53.7 % (derivative)
   * - idle_02
     - 636252b
     - idle power of release 2.3's base layout at both grades, 34.13 / 42.36 mW, the reference of revision 3's idle check
     -
     -
     -
     -
     -
     -
   * - rev3_01
     - 24bac06, 5f6c212
     - revision 3's two layouts, routed to the ECO stage; layout 1 held +6.6 ps at FF (reg_clk, shift) and no clk_reg spare group, layout 2 mended both; tree stage and hold cells by class against the budget
     - +200.2 (flow, layout 2)
     - 0
     - +10.1 (flow, FF)
     - 0
     - 1,734 (notch only)
     - 17,045 / 53 %
   * - listgate_01
     - cc7a507
     - the hold queue's list gate on revision 3: idle saving 0.67 / 0.83 mW, under the 1 mW bar, for 230 more hold cells; left out
     -
     -
     -
     -
     -
     -
   * - gating_02
     - 24bac06
     - gating check of revision 3 on the RTL and both grades' final netlist, 12 of 12 pins, no violation; seen to fail with a gate forced open, one forced closed and a netlist without gates
     -
     -
     -
     -
     -
     -
   * - idle_03
     - 5f6c212
     - revision 3's idle power 8.07 / 9.78 mW, IDLE POWER PASS against release 2.3's and the absolute bounds; the bounds seen to fail on six bad inputs
     -
     -
     -
     -
     -
     -
   * - signoff_14
     - ead1809
     - record runs of revision 3, bise_rev3 and bise_rev3_1ghz, SIGNOFF PASS each, every own check passes; workload power 55.13 / 68.51 mW
     - +201.7 / +71.7
     - 0
     - +7.3 (FF)
     - 0
     - 1,734 (notch only)
     - 16,916 / 52.9 %
   * - release_4_0
     - 076cb55
     - release run from a clean checkout with the release bars, SIGNOFF PASS for all eight configurations in 135 minutes, own checks (gating and idle power of both gated parts included) and hand-off of every part and revision pass, base, revision 2 and derivative DEFs equal to their releases', revision 3's equal to signoff_14's
     - +201.7 / +71.7 (revision 3), +182.9 / +52.9 (derivative)
     - 0
     - +7.3 (revision 3, FF), +9.1 (derivative, FF)
     - 0
     - 1,734 (notch only)
     - 16,916 / 52.9 % (revision 3)
   * - faults_01
     - cea31a6, 5f247b5
     - five faults of the shared RTL mended in revision 4 and bise_long_reach revision 2; each new test fails before the mend and passes after it; the gate-enable check fails on revision 3's netlist; three surviving mutants got tests
     -
     -
     -
     -
     -
     -
   * - rev4_01
     - 0ba9921 to 3aee711
     - layouts of revision 4 and bise_long_reach revision 2 to the ECO stage; port buffer, shift-hold and slew fixes; bise_long_reach revision 2 misses clk_core insertion (354.5 ps) and its idle clock network, both parts the 53 % starting utilization
     - +41.1 (flow, revision 4)
     - 0
     - +10.1 (flow, FF)
     - 0
     - 1,734 (notch only)
     - 53.9 % / 54.4 % at the start
   * - signoff_15
     - 3aee711, 5f247b5
     - record runs of bise_rev4 and bise_long_reach_rev2 at 800 MHz, still running at the end of this work (every ended check passes); bise_long_reach_rev2 at a98c193: all pass but four checks ended by its audit's time-out; the 1 GHz runs stopped before their end
     - +199.0 (bise_long_reach_rev2)
     - 0
     - +0.5 (bise_long_reach_rev2, shift FF)
     - 0
     - 1,734 (notch only)
     - 11,706 / 55.5 % (bise_long_reach_rev2)
   * - rev4_02
     - 2da4ce4 to e4d15ef
     - bise_long_reach revision 2 laid out again with a leaf slew aim of 45 ps (clk_core insertion 354.5 to 322.1 ps, idle clock network 3.03 to 2.40 mW), two forwarded clock delay buffers, the 10 ps shift margin and the ECO's 300 ps slew target; revision 4's ECO hold margin 11.5 ps (2,694 hold cells)
     - +41.1 (flow, revision 4), +54.0 (flow, bise_long_reach revision 2)
     - 0
     - +11.2 / +10.1 (flow, FF)
     - 0
     - 1,734 (notch only)
     - 53.9 % / 54.4 % at the start
   * - signoff_16
     - 7feab93, ec8a964, e4d15ef
     - record runs of all four configurations: bise_rev4 and bise_rev4_1ghz pass at ec8a964, bise_long_reach_rev2 and bise_long_reach_rev2_1ghz pass at e4d15ef; revision 4 at 7feab93 passed with hold at FF under its own +7.2 ps, bise_long_reach revision 2 at ec8a964 failed on slew
     - +181.8 (bise_rev4), +199.0 (bise_long_reach_rev2)
     - 0
     - +7.9 (bise_rev4, FF), +8.8 (bise_long_reach_rev2, FF)
     - 0
     - 1,734 (notch only)
     - 9,737 / 53.8 % (bise_rev4)
   * - signoff_17
     - 3b6202e
     - whole sign-off of all four configurations with their limits locked, record check against signoff_16's figures: all four pass (bise_rev4's first try failed the rebuilt check, run without the hand-off views)
     - +181.8 (bise_rev4), +199.0 (bise_long_reach_rev2)
     - 0
     - +7.9 (bise_rev4, FF), +8.8 (bise_long_reach_rev2, FF)
     - 0
     - 1,734 (notch only)
     - 9,737 / 53.8 % (bise_rev4)
   * - signoff_18
     - ae2ba2d
     - whole sign-off of all four configurations after the reset documents and the bench patches' monitor comments changed, record check against signoff_16's figures: all four pass
     - +181.8 (bise_rev4), +199.0 (bise_long_reach_rev2)
     - 0
     - +7.9 (bise_rev4, FF), +8.8 (bise_long_reach_rev2, FF)
     - 0
     - 1,734 (notch only)
     - 9,737 / 53.8 % (bise_rev4)
