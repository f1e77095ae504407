Known weaknesses
================

The open items of every part and revision, with the run that shows each.
The README lists the main ones.

bise revision 4 and bise_long_reach revision 2
----------------------------------------------

- The synthesized cells and macros fill 53.9 % (bise) and 54.4 %
  (bise_long_reach) of the core at the start, over the specification's
  53 %. Each part keeps its released outline and pins so that it drops in,
  and the walker's compare of its next line with every conflict-table entry
  has no room in it (``signoff/pending``, starting-utilization).
- bise_long_reach revision 2's tree aims its leaves at a slew of 45 ps,
  where the builder's own aim built a tree one level deeper (rev4_02). Its
  leaves carry more, so the macro pins, hung ahead of them, arrive 23 to
  39 ps before the registers' mean at SS: clk_core skew is 62.5 ps and the
  worst crossing pair 59.2 ps, against 80 ps, where the other layouts keep
  them under 50 ps; and all 16 gated macro pins lie 22 to 64 ps before
  release 3.0's (``signoff/pending``, macro-pin-arrival).
- Revision 4's hold at FF rests on the ECO's hold margin of 11.5 ps, set
  from the 3.5 ps by which sign-off read one path worse than the flow's
  extraction; the cause of that difference was not traced (rev4_02).
- The divider gate fault is checked only by structure (``make
  gate-enables``): no simulation with delays puts the reset inside the
  latch window, and the gate reset flop is a single synchronizer stage with
  about one clk_core period to resolve before the latch closes (faults_01).
- A request to a retired line closes the input for about two cycles per
  request held for it, so a hot line can stall m2s_req for up to about 70
  cycles (bise) or 130 (bise_long_reach) after it retires.
- The bench has no run that shows the drain domain's reset window; hot_line
  passes a design that frees the entry anywhere up to 200 cycles after the
  close; reg_reset_window tries one core-reset length and one hold per seed;
  the never-low-twice check of m2s_req_ready skips the cycles after a request
  to a retired line and needs 10 judged cycles where it needed 20
  (faults_01).
- The monitors decide a domain's reset at the end edge of rst_core_n,
  where the block decides at the first clk_core edge that samples
  rst_core_n high. A drain or register reset released between the two
  keeps its domain in reset, and no monitor checks that reset: they take
  the release as one before the end edge (*Burgasa-BISE specification*,
  "Bench of revision 4 and bise_long_reach revision 2").
- The new tests ride on the registers and release runs, since sign-off
  takes twelve runs at most, so a failure there names the chained run.

bise revision 3 (release 4.0)
-----------------------------

- Hold at FF reads +7.3 ps in sign-off, 0.1 ps over the +7.2 ps that the
  part keeps, at the check bank's inputs in both modes. The first layout
  read +6.6 ps at reg_clk in the shift mode, mended by a second delay buffer
  ahead of its port buffer (rev3_01). The flow repairs to 10 ps on its own
  estimate, which reads about 3 ps better than sign-off at FF.
- The hold cells behind input ports, 917, exceed their class budget of 880
  (rev3_01). The total, 2,300, is 450 under the bar of 2,750, so the
  class's lever was not pulled, and the check fails only on the total.
- Idle power is 8.07 / 9.78 mW against the estimate of about 7.5 / 9.1 mW
  and the bounds of 8.40 / 10.13 mW. The registers keep 4.35 mW. The hold
  queue's list gate would save 0.67 mW and cost 230 hold cells, so it was
  left out (listgate_01).
- The macro pins come 10 to 25 ps ahead of the latest registers, so the
  worst crossing pair rises to 45.2 ps at SS (base 29.2 ps), within the
  80 ps limit.
- The clk_reg spare group qualifies by the fallback rule of the spare step
  (99 clk_reg registers within reach), not by the quarter rule that the
  base's met.
- The idle bound on an unknown macro clock pin was not seen to fail on an
  input of its own (idle_03).
- The gating check of revision 3 was seen to fail on a gate forced open,
  one forced closed and a netlist without gates, not on the derivative's
  coarse-enable and bypassed-gate cases (gating_02).

bise_long_reach macro clock gating (release 3.1)
------------------------------------------------

- The macro clock pins do not keep release 3.0's arrivals within 5 ps. On
  the final layout they lie from 10.9 ps earlier to 11.1 ps later at SS and
  from 13.4 ps earlier to 4.0 ps later at FF. The tree under the gates is
  built anew with each placement and moves by about 10 ps, and a clock
  gate's delay does not scale over the corners as the buffer's did, so a pin
  matched at SS misses at FF. Four tree-stage arrangements were tried
  (power_01). The limits that the arrivals serve hold: clk_core insertion,
  skew, the crossing pairs, hold at FF and the hold-cell count.
- In the idle stimulus 34,019 nets stay unknown in four states for the whole
  window (registers without a reset and the logic behind them). They have no
  transition and are taken at duty 0.5. The idle power script reproduces
  sign-off's parasitics and grouping but was not run on sign-off's workload
  activity, and it keeps the ``when`` of the clock gates' output arcs, which
  sign-off's copies drop (idle_01).
- The gating check runs zero-delay with the specify blocks off, so a gate's
  glitch in real timing would not show. A gate forced open changes nothing
  at the ports, so only the gating check catches it, not the bench
  (gating_01).
- The workload never reaches the hold queue's upper bank. test=release
  covers its four pins in the gating check.
- After the macros and the hold queue's list registers, the largest idle
  group is still the registers (3.97 mW at 800 MHz). Its next parts that the
  RTL holds by an enable are the walker's read entries (0.84 mW) and the
  output queues' storage (about 0.75 mW), each under 1 mW, so they were left
  ungated (power_01).

Earlier releases
----------------

- The bench's twelve runs never reach 0xFFFF, so the ECC counts'
  saturation is checked on the RTL by the counter unit bench alone and on
  the spare cells by the equivalence check. The unit bench drives its own
  event pulses, so the real event path (a toggle on clk_mem edges) is
  covered only at low counts. A saturated count still clocks with scan_en
  high, untested (``runs/bench_2_3.rst``).
- Two flipped metadata bits in one line escape the parity in both revisions
  and leave unpoisoned. Every metadata error the bench places is one bit.
- Revision 2's configurations list under [frozen] ``layers`` the layers that
  must stay (V7 to M9), because sign-off holds the listed layers unchanged.
  The layers the ECO changes (M1 to M7, V1 to V6) are named in the reason
  and bounded by nets_rerouted, 28, the ECO stage's changed nets
  (``runs/signoff_09.rst``).
- The DRC deck's stock markers rise from 60,181 to 60,188 on revision 2
  (M4.S.5 +4, V5.M6.AUX.2 +3), in rules that sign-off does not judge. They
  were not traced to the rerouted nets.
- Revision 2's uncorrectable count enable keeps 74.6 ps of setup at SS and
  1 GHz as the flow reads it, through two NOR2x1 up to 34 um apart. A later
  metal fix near the counters should budget against it.
- The router marks all 867 pins on the two notch edges, 1,734 markers, as if
  the notch were an obstruction. OpenROAD's checker finds nothing on the
  smallest such case and sign-off's DRC passes, so the fault is the
  router's (``tools/README.rst``, ``runs/route_11.rst``). Pins set back
  72 nm cleared the markers but would let the link layer reach into the
  block, so the pins stay on the outline as a 'tool:' row and
  ``scripts/route_markers.py`` fails on any other marker. The layouts of
  releases 2.0, 2.1 and 2.2 gave the same result. The abutment with the link
  layer is unchecked, for want of its view.
- The DRC deck's output holds 60,181 markers in rules that sign-off does not
  judge. On the release 1.0 layout 16,851 of its 59,669 were V7.M8.AUX.2 on
  every V7 of the grid, which the deck's coding flags under any horizontal
  M8 (``runs/route_11.rst``). The other rules were not traced.
- Beyond the spares and what they carry, 201 hold cells (within their bar)
  and 98 other cells, 41 um2 in all, follow the netlist that synthesis made
  with the metal revision field (1,665 SLVT cells against 744, the
  estimate's latest path moved to the tracker). Without spares it needs
  3,017 hold cells, 785 of them between two gated branches of the log's
  tree, so the count of 2,696 rests on the tree the spares happen to give,
  54 under the bar (``runs/spares_01.rst``).
- Hold at FF reads +7.2 ps in sign-off, 2.8 ps under the flow's 10 ps
  margin, and +10.1 ps in the flow, whose hold repair no longer pads ends
  that meet the margin. The margin was kept for a parent that times the
  block flat and reads its hold a few ps worse, and 7.2 ps leaves less room
  for that.
- The timing model's minimum period at SS reads 4.2 ps over the block's,
  since the layout tool's model removes less common clock pessimism where
  the worst register path starts and ends on one leaf. The view check
  allows the model up to 1 % of the period over the block's, never under it.
- The spare groups carry one clk_reg group and twelve clk_mem groups, so a
  metal fix that needs a divided-clock flop elsewhere must route to them.
  Their reach is measured to each group's middle, not to each spare cell.
- SRAM timing rests on typical-only Liberty views with a 10 % derate, and
  SRAM power on those views and planning figures, so every path through a
  macro and the power and IR figures are estimates.
- The scan test covers shift only, not capture.
- The bench's m2s_req_ready alternation check is skipped while 28 or more
  requests may be held, so a fault with 24 to 27 held would pass. The
  first-line latency after rst_mem_n is timed only where a line at least 12
  core cycles old waits in the log. The epoch's close is checked where a
  BIRspI closes it, not an empty snoop-filter answer
  (``runs/bench_2_2.rst``).
- At 1 GHz a host that answers in 20 ns gives 0.942 BISnp per cycle, as the
  rate formula foretells (0.941, *Burgasa-BISE specification*,
  "Conflict-table depth"). CT_DEPTH 32 keeps one BISnp per cycle only for
  hosts within 18 cycles at the bench's snoop filter, and bise_long_reach
  has CT_DEPTH 48 for this reason.
- In release 3.0 bise_long_reach's static drop at 1 GHz was 12.95 mV of
  the 14 mV limit (1.85 %), at the VDD pin of the hold queue's ``u_fields``
  register file (``runs/signoff_12.rst``). With the macro clocks gated it is
  5.0 mV (0.72 %, signoff_13); the grid was not changed, so a denser
  north-arm grid stays the lever if the macro power grows.
- bise_long_reach's hold at FF read +5.0 ps in sign-off in release 3.0 and
  +9.1 ps in release 3.1, under the flow's 10 ps margin (base +7.2 ps).
- In release 3.0 no spare group of bise_long_reach qualified for clk_reg
  flops (66 clk_core, 12 clk_mem groups). The release 3.1 layout has one
  (63 clk_core, 13 clk_mem, 1 clk_reg), so a clk_reg fix far from it must
  still route to it.
- The derivative's bench measures exactly the formula's 1.0 for every fixed
  host, so it would not notice a loop that lost its two spare entries at
  32 ns and 1 GHz. Its eight release chains put entries n and n + 32 on the
  same line, so a bank mix-up shows only in the nine-line fills of test=full
  and the full-queue check. The stall check covers a full queue, not the
  interface's early fall of m2s_req_ready. Every run passed at seeds 1 to
  20 at both grades in the four-state simulator (``runs/bench_3_0.rst``).
- The second hold-queue bank cost 1,019 cells and 355 registers, twice the
  plan's estimate of 500 cells (``runs/long_reach_01.rst``).
- The DRC deck's stock markers on bise_long_reach number 65,253 in
  release 3.0 and 66,188 in release 3.1, in rules that sign-off does not
  judge; they were not traced.
- The standalone SDCs are resolved at SS. At FF sign-off's reference
  register for the clk_core budgets arrives 2.3 ps (late) and 2.0 ps
  (early) before the one written (refreg_01), so a parent that times them
  at FF reads input hold and output setup up to that much better than
  sign-off.
