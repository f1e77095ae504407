power_01: macro clock gates on bise_long_reach, the tree stage, and the hold queue's list gate
==============================================================================================

We gave each of the 16 macro clock pins of bise_long_reach a clock gate of
its own (commit 85f1134) and laid the part out again on its outline and
pins, with the same flow and settings as release 3.0 apart from the tree
stage. The layout was first judged at the tree stage against release 3.0's
tree-stage database (both at SS, placement parasitics, 1 GHz constraints),
then routed and judged by sign-off's slack, clocks and power checks, and
then a second gate was added for the hold queue's list registers (commit
0dabdf4), the final layout.

Tree stage
----------

The first arrangement put each gate (the synthesized ICGx2 swapped for an
ICGx5, the kit's strongest plain ICG) where the macro buffer stood, behind
the macros' branch buffer. The macro pins then came 20 to 43 ps after
release 3.0's and clk_core reached 365.7 ps. The ICGx5 takes about 53 ps
into its pin at SS, against about 42 ps for the BUFx12f that drove both pins
of a register file, and the new placement gave a tree about 15 ps later at
the branch buffers' inputs (845 tree buffers against 652). Three more
arrangements were tried on the same placement:

.. list-table::
   :header-rows: 1

   * - arrangement
     - clk_core insertion, SS
     - macro pins against release 3.0, SS
     - result
   * - ICGx5 behind the branch buffer
     - 365.7 ps
     - +20.5 to +42.9 ps
     - over 350
   * - ICGx8DC behind the branch buffer
     - 356.5 ps
     - +6.7 to +27.0 ps
     - over 350
   * - ICGx5 on the branch buffer's input net, no branch buffer
     - 346.7 ps
     - -2.3 to +18.3 ps (FF -9.9 to +7.6)
     - taken
   * - ICGx8DC on the branch buffer's input net
     - 359.5 ps
     - -17.5 to +8.7 ps
     - over 350 at u_req_path registers on the same net, loaded by the
       ICGx8DC's 5.7 fF clock pins

The third arrangement is in the tree stage (commit 2272d53). The base's
macros have no gate and keep their buffers, and the base's routed DEF was
rebuilt with the new scripts and is equal to release_2_3's (sha256
d0dc8e2a...). Revision 2's DEF also rebuilt equal (c86425b5...).

Per-pin arrival on the final layout, extracted, against release 3.0's
routed layout (``flow/macro_clocks_release_3_0_*.txt``):

.. code-block:: text

   pin                                              SS      change      FF      change
   u_bi.u_hold_queue.u_address.u_macro/wclk       324.3     -10.5     191.5     -13.2
   u_bi.u_hold_queue.u_address_high.u_macro/wclk  323.3     -10.3     190.4     -12.1
   u_bi.u_hold_queue.u_fields.u_macro/wclk        324.7     -10.0     194.8      -9.7
   u_bi.u_hold_queue.u_fields_high.u_macro/wclk   325.5      +2.3     192.8      -3.8
   u_bi.u_tracker.u_address.u_macro/wclk          323.9      -8.2     193.4      -8.5
   u_log.g_data_bank[0].u_ram.u_macro/clk         317.3      -2.7     187.8      -6.9
   u_log.g_data_bank[1].u_ram.u_macro/clk         317.3      -2.9     187.9      -7.0
   u_log.g_data_bank[2].u_ram.u_macro/clk         323.8     +11.1     193.1      +4.0
   u_log.g_data_bank[3].u_ram.u_macro/clk         323.8      +5.8     193.3      -0.0
   u_log.u_check_bank.u_macro/clk                 316.2      -7.6     188.2      -9.8
   u_log.u_metadata_bank.u_macro/clk              318.7      -4.4     190.1      -7.0
   (rclk within 1 ps of wclk on every register file)

The target of 5 ps is missed: 12 of 16 pins at SS and 13 of 16 at FF lie
further from release 3.0's. The tree under the gates is built anew with
each placement, and it moved the pins by about 10 ps between the two
layouts of this run alone. The gate's delay also falls less from SS to FF
than the buffer's, so a pin matched at SS lands early at FF. What the
arrivals serve holds: clk_core insertion is 331.4 ps at SS against release
3.0's 336.1, the macro pins lie within the registers' spread, hold at FF is
+9.1 ps against +5.0, and the hold cells number 2,917 against 2,631 (bar
3,157). The clock report lists the pins and counts the misses; it does not
fail on them.

The enables keep their time: at global route the 16 macro gates' enables
had 212 to 595 ps of setup slack at SS (1 GHz), the tracker's read gate the
least. The worst clk_core path of the layout was a tracker entry gate,
+17.0 ps at global route in the flow's view.

Idle power and the list gate
----------------------------

With the macro gates alone (first routed layout) the idle macros fell from
35.85 to 1.42 mW (leakage), but the clock network rose from 2.93 to
3.25 mW, since the 16 ICGx5 are clock-network cells that run in every
cycle. After the macros the largest idle group was the registers, 5.20 mW at
800 MHz, all clock-pin power and leakage of registers that do not change.
Of it, the hold queue's list registers (held_valid, held_next, list_head,
list_tail, list_nonempty and count, 1,073 flops) drew about 1.1 mW, and
every one of them changes only with an append or a release. One gate
enabled by ``write_valid | select_valid`` now clocks them (commit 0dabdf4).
It saved 1.50 mW of idle power at 800 MHz and 1.88 mW at 1 GHz, over the
1 mW bar, and brought the clock network below release 3.0's. The next parts
that the RTL holds by an enable are the walker's read entries (0.84 mW) and
the output queues' storage (about 0.75 mW), each under 1 mW, and were left.

.. list-table::
   :header-rows: 1

   * - idle power, mW (800 MHz / 1 GHz)
     - release 3.0 (idle_01)
     - macro gates
     - macro gates and list gate (final)
   * - macros
     - 35.85 / 44.46
     - 1.42 / 1.42
     - 1.42 / 1.42
   * - clock network
     - 2.93 / 3.67
     - 3.25 / 4.06
     - 2.84 / 3.55
   * - registers
     - 5.06 / 6.31
     - 5.06 / 6.31
     - 3.97 / 4.95
   * - combinational
     - 0.03 / 0.03
     - 0.03 / 0.03
     - 0.03 / 0.03
   * - hold cells
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
   * - spare cells
     - 0.15 / 0.18
     - 0.15 / 0.18
     - 0.14 / 0.18
   * - total
     - 44.01 / 54.65
     - 9.90 / 12.00
     - 8.40 / 10.13

No macro is enabled in the idle window, so none of the planning figures is
counted, and no macro clock pin has an edge (gating_01).

Before and after
----------------

Release 3.0's figures are those of signoff_12 and release_3_0, the first
layout's of sign-off's slack, clocks and power checks on it, and the final
layout's of signoff_13.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - macro gates (first layout)
     - final layout
   * - workload power at 800 MHz, mW
     - 81.99
     - 60.21
     - 58.53
   * - of it macros / clock network / registers / logic / hold / spares
     - 65.15 / 3.78 / 8.47 / 4.21 / 0.24 / 0.15
     - 42.95 / 4.21 / 8.46 / 4.16 / 0.28 / 0.15
     - 42.89 / 3.71 / 7.42 / 4.10 / 0.27 / 0.14
   * - workload power at 1 GHz, mW
     - 102.13
     - 74.90
     - 72.79
   * - of it macros / clock network / registers / logic / hold / spares
     - 81.09 / 4.73 / 10.57 / 5.27 / 0.31 / 0.18
     - 53.33 / 5.27 / 10.56 / 5.21 / 0.35 / 0.18
     - 53.26 / 4.63 / 9.26 / 5.13 / 0.34 / 0.18
   * - setup at SS, 800 MHz / 1 GHz (func)
     - +199.1 / +64.8 ps
     - not run / +33.1 ps
     - +182.9 / +52.9 ps
   * - static IR drop at 1 GHz, VDD
     - 1.85 %
     - not run
     - 0.72 %
   * - idle power, 800 MHz / 1 GHz, mW
     - 44.01 / 54.65
     - 9.90 / 12.00
     - 8.40 / 10.13
   * - clk_core insertion, SS / FF
     - 336.1 / 205.3 ps
     - 341.4 / 210.3 ps
     - 331.4 / 204.9 ps
   * - skew within clk_core, SS / FF
     - 30.7 / 21.1 ps
     - 29.4 / 24.4 ps
     - 25.1 / 19.3 ps
   * - worst of 1,342 crossing pairs, SS / FF
     - 24.4 / 12.7 ps
     - 18.5 / 18.6 ps
     - 21.2 / 15.8 ps
   * - hold at FF (sign-off)
     - +5.0 ps
     - +6.6 ps (1 GHz run)
     - +9.1 ps
   * - hold cells (bar 3,157)
     - 2,631
     - 3,086
     - 2,917
   * - static IR drop at 800 MHz, VDD
     - 1.49 %
     - not run
     - 0.58 %
   * - synthesized cells (sign-off's size check) / placed cells
     - 52,066 / 70,503
     - not run / 70,510
     - 51,820 / 70,497
   * - cell area
     - 11,220.7 um2
     - 11,258.2 um2
     - 11,233.4 um2

The first layout's 3,086 hold cells came mostly from input ports (1,304
against 911), whose capture registers sat later in that layout's tree; the
final layout needs 1,128.
