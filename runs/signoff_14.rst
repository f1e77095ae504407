signoff_14: record runs of revision 3 at both grades
=======================================================

Layout 2 of rev3_01 (commit 5f6c212, views of commit ead1809, routed DEF
sha256 175cce47...) in our own build folder. The two configurations ran side
by side with the record flag (``signoff run signoff/bise_rev3.toml --record
-j 6`` and ``bise_rev3_1ghz``), and ``make rev3-checks`` ran the project's
own checks on the same layout. runs/signoff.csv gained the rows of
bise_rev3 and bise_rev3_1ghz; both were written.

.. code-block:: text

   SIGNOFF PASS bise_rev3: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS bise_rev3_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures (800 MHz): power_mw=55.127 setup_slack_ns=0.201747 hold_slack_ns=0.007319 ir_drop_pct=0.650
   figures (1 GHz):   power_mw=68.510 setup_slack_ns=0.071747 hold_slack_ns=0.007319 ir_drop_pct=0.812
   PASS  coverage     lines 100 % (824 of 824), branches 99.396 % (329 of 331)
   PASS  mutants      all 30 of 30, control 20 of 20 (19 set aside by rule and redrawn)
   PASS  drc          3 of 3 items; 58767 markers lie in 16 rules that stock blocks break too, and are not judged

Every own check of revision 3 passed (``make rev3-checks``, 8.8 minutes
beside the two runs): the floorplan (starting utilization 53.0 %), the clock
report at both grades, shift-mode hold, router markers (only the 1,734 at
the notch), spare reach (69 groups, farthest cell 18.8 um), static drop at
the floorplan (0.68 %), scan shift (16 chains, the gates open in shift), the
four-state reset check with the expected ID 0x0B15_E003, cell mix (SLVT
0.04 %), the bench in four states (12 of 12 runs at each grade), the gating
check on the RTL and on the final netlist at both grades (12 of 12 pins, no
violation), the idle power (IDLE POWER PASS, idle_03) and the hold cells
(2,300 against 2,750). The drop-in check passed: the hand-off LEF equals the
base's in size, 2,418 pins and 2,451 pin shapes.

The 'tool:' row of the router's notch markers was tried again on this
layout: the router left the same 1,734 markers at the 867 notch-edge ports
and no other.

Release 2.3 against revision 3
------------------------------

Release 2.3's columns are the base's (release_2_3, and its clock and hold
reports on the layout rebuilt equal to it at commit 636252b). Revision 3's
are this run's and its own checks'.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.3, 800 MHz / 1 GHz
     - revision 3, 800 MHz / 1 GHz
   * - workload power (mW)
     - 68.96 / 85.90
     - 55.13 / 68.51 (goal at most 58.53 / 72.79; estimate 55 / 68)
   * - of it macros / clock network / registers
     - 53.30 / 3.61 / 7.74 and 66.33 / 4.50 / 9.67
     - 39.69 / 3.40 / 7.74 and 49.22 / 4.24 / 9.66
   * - of it logic / hold cells / spare cells
     - 3.94 / 0.24 / 0.13 and 4.93 / 0.30 / 0.16
     - 3.96 / 0.21 / 0.13 and 4.96 / 0.27 / 0.16
   * - idle power (mW)
     - 34.13 / 42.36
     - 8.07 / 9.78 (bound 8.40 / 10.13)
   * - of it macros / clock network / registers
     - 26.98 / 2.65 / 4.35 and 33.44 / 3.31 / 5.43
     - 1.16 / 2.41 / 4.35 and 1.16 / 3.01 / 5.43
   * - setup at SS, func (ps)
     - +202.2 / +72.2
     - +201.7 / +71.7
   * - hold at FF / TT / SS (ps)
     - +7.2 / - / +28.8
     - +7.3 / +18.3 / +23.5
   * - clk_core insertion, SS / FF (ps)
     - 331.1 / 206.4
     - 331.8 / 207.6
   * - clk_mem / clk_reg insertion, SS (ps)
     - 336.3 / 310.6
     - 336.5 / 310.4
   * - skew clk_core / clk_mem / clk_reg, SS (ps)
     - 33.4 / 30.5 / 9.3
     - 40.4 / 39.8 / 13.1
   * - worst of 1,342 crossing pairs, SS / FF (ps)
     - 29.2 / 19.7
     - 45.2 / 33.5
   * - clock pin slew at TT (ps)
     - 39.8
     - 45.4
   * - hold cells, all
     - 2,696
     - 2,300
   * - SRAM / scan / input ports / registers / other
     - 929 / 471 / 862 / 419 / 15
     - 695 / 438 / 917 / 235 / 15
   * - static IR drop, VDD
     - 1.16 % / 1.44 %
     - 0.65 % / 0.81 %
   * - cells synthesized / placed
     - 44,172 / 58,934
     - 44,288 / 58,877
   * - spare groups (clk_core / clk_mem / clk_reg), cells
     - 71 (58 / 12 / 1), 1,207
     - 69 (56 / 12 / 1), 1,173
   * - SLVT share
     - 0.02 %
     - 0.04 %

Macro clock pin arrivals on the routed layouts, extracted, 800 MHz
constraints:

.. code-block:: text

   pin                                          release 2.3 SS / FF    revision 3 SS / FF
   u_bi.u_hold_queue.u_address.u_macro/wclk        320.8 / 195.6         301.5 / 186.6
   u_bi.u_hold_queue.u_address.u_macro/rclk        320.2 / 195.1         301.6 / 186.7
   u_bi.u_hold_queue.u_fields.u_macro/wclk         315.6 / 193.9         305.4 / 190.4
   u_bi.u_hold_queue.u_fields.u_macro/rclk         315.0 / 193.3         305.5 / 190.5
   u_bi.u_tracker.u_address.u_macro/wclk           317.0 / 194.3         307.9 / 192.9
   u_bi.u_tracker.u_address.u_macro/rclk           316.4 / 193.8         307.9 / 192.9
   u_log.g_data_bank[0].u_ram.u_macro/clk          306.2 / 186.8         291.9 / 182.7
   u_log.g_data_bank[1].u_ram.u_macro/clk          306.0 / 186.7         291.4 / 182.3
   u_log.g_data_bank[2].u_ram.u_macro/clk          313.2 / 190.6         295.5 / 178.1
   u_log.g_data_bank[3].u_ram.u_macro/clk          312.5 / 189.9         295.2 / 178.0
   u_log.u_check_bank.u_macro/clk                  316.7 / 196.4         310.6 / 188.6
   u_log.u_metadata_bank.u_macro/clk               315.3 / 192.6         308.0 / 186.0

The workload power falls by 13.83 / 17.39 mW, all of it in the macros'
Liberty clock-pin power; sign-off still adds every macro's planning figure
(25.5 / 31.9 mW). The figures are within 0.2 mW of the estimate, so no
explanation is owed. The static drop falls with the macros' clock power.
Hold at FF is +7.3 ps at the check bank's inputs in both modes, 0.1 ps over
the part's +7.2 ps (``runs/weaknesses.rst``). The gated macro pins come 5 to
18 ps earlier than release 2.3's at SS, which raises the skew with the
macro pins counted and the worst crossing pair, both within 80 ps, and
lowers the hold cells at the SRAM inputs.
