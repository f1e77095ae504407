idle_01: idle power of bise_long_reach by group at both grades
================================================================

We measured the idle power of the release 3.0 layout of bise_long_reach
(8_eco.def and bise_eco.v of release_3_0, commit 8f6cd1a, rebuilt with the
same routed DEF, sha256 fa1d68f0...) as a baseline for
gating the macro clock pins. ``make long-reach-idle-power`` ran the idle
testbench ``scripts/idle_tb.sv`` on the final netlist in four states with the
kit's cell models, once at each grade's clk_core period, and computed the
power of the window at TT in OpenROAD (``scripts/idle_power.tcl``).

The idle state is every reset released, the region base, region lines and
CTRL (LOG_EN, SNP_OPCODE BISnpInv, START clear) written and read back, no
epoch started, every valid input low, m2s_birsp_pending low, every ready
input high, scan_mode, scan_en and scan_in low and clk_scan at 10 ns. The
window opens 64 core cycles after the last register ack and lasts 2,000 core
cycles (2,500 ns at 800 MHz, 2,000 ns at 1 GHz). Only the window is dumped.
The testbench checks the register read-back, that no valid output and no
reg_ack rises in the window, the reset levels and the divided clock edges,
and the power script checks the dumped reset and valid levels again.

The parasitics are extracted from the DEF with the kit's rules and the kit's
via resistances written onto the cut layers, which gives a SPEF identical to
the one that sign-off's power check extracted on the same layout, apart from
its date. Loads and drivers come from ``constraints/boundary.sdc`` and every
one of the 281,172 connected pins takes its net's simulated activity. The
groups follow sign-off's split (macro masters, cells with a clock on an
output under the grade's functional SDC, registers, the rest), with the hold
and spare cells taken out as ``scripts/power_groups.py`` does.

Results
-------

.. code-block:: text

   group                    bise_long_reach    bise_long_reach_1ghz
   macros                           35.8499                 44.4579
   clock network                     2.9342                  3.6663
   registers                         5.0564                  6.3120
   combinational                     0.0259                  0.0276
   hold cells                        0.0001                  0.0001
   spare cells                       0.1454                  0.1817
   total                            44.0119                 54.6457

The workload columns are sign-off's figures of signoff_12 on the same
layout.

.. list-table::
   :header-rows: 1

   * - group, mW
     - workload, 800 MHz
     - idle, 800 MHz
     - workload, 1 GHz
     - idle, 1 GHz
   * - macros
     - 65.15
     - 35.85
     - 81.09
     - 44.46
   * - clock network
     - 3.78
     - 2.93
     - 4.73
     - 3.67
   * - registers, combinational, hold, spare
     - 13.07
     - 5.23
     - 16.33
     - 6.52
   * - total
     - 81.99
     - 44.01
     - 102.13
     - 54.65

The macros are the largest group, 81 % of the idle total at both grades. All
of it is Liberty power, 34.43 mW internal power of the free-running macro
clock pins and 1.42 mW leakage at 800 MHz. The registers follow with
5.06 mW of clock pin power and leakage, and then the clock network with
2.93 mW. The logic, the hold cells and the spare cells draw almost nothing
while idle. Leakage of the whole block is 1.48 mW, as on the workload.

This report is kept as ``flow/idle_power_release_3_0.txt``, against which
the derivative's idle report is compared: the total and the macro and
clock-network groups must be below it at both grades, and the comparison
was seen to fail with a reference whose clock-network figure was lowered to
2.0 mW.

Planning figures
----------------

Sign-off adds each macro's figure of the grade's limits ([power] macro_mw)
in full to its Liberty power, whatever the activity: 28.5 mW at 800 MHz and
35.625 mW at 1 GHz for the 11 macros on the workload (macro_power_mw 65.149
= 36.649 by Liberty + 28.5). For idle we count each figure times the share
of the window's clk_core edges at which the macro is enabled (ce_in of a RAM,
wen_in or ren_in of a register file), sampled on the netlist's enable nets.
No macro was enabled at any edge, so 0.0 mW of the planning figures is
counted at either grade.

Bad inputs
----------

Every one of these runs ended with a non-zero exit and no report:

.. code-block:: text

   FAIL: no activity file missing.vcd
   FAIL: unparsed.vcd:140100: unparsed line garbage line
   FAIL: reset_low.vcd: rst_mem_n is not high through the window (0.000 of 2500.000 ns)
   FAIL: /var/cache/idle-build/bad/run/bise_long_reach/sim.log: a reset is asserted in 2000 of 2000 samples
   ERROR: .../idle_tb_reset.sv:280: idle stimulus failed           (simulator exit 1)
   FAIL: no netlist /var/cache/idle-build/bad/none.v
   FAIL: no DEF /var/cache/idle-build/bad/none.def
   Error: idle_power.tcl, 29 cannot read file /var/cache/idle-build/bad/missing.spef.
   FAIL: /var/cache/idle-build/bad/instances_bad.tsv: unparsed line ['garbage']
   FAIL: .../net.log: 0 idle check failures, simulator exit status 1

The reset case is a copy of the testbench that never releases rst_mem_n, run
through the make target. The dumped-reset case is the good dump with
rst_mem_n rewritten low, so the power script's own check is seen to act.
The same testbench also passes on the RTL at both periods.

Open points
-----------

- 34,019 nets stay unknown through the whole window in four states, the
  registers without a reset and the logic behind them. They have no
  transition and are taken at duty 0.5. None is known for only part of the
  window, so no clock or gated clock is hidden by an unknown.
- The power session reads the kit's Liberty with one change in run-time
  copies: the read data arcs of the four macros are made combinational,
  because the timer otherwise ignores the activity set on their outputs and
  on the 960 pins they drive. Sign-off's copies carry the same change, and
  also drop the ``when`` of the clock gates' output arcs, which ours keep.
  Our script was not run on sign-off's workload activity, so its agreement
  with sign-off's figures rests on the identical SPEF and grouping, not on a
  measured workload figure.
- The router's own extraction of the same database gave 138.66 pF of net
  capacitance against sign-off's 127.99 pF, so the parasitics are
  extracted in OpenROAD.
- Register power is the clocks of unchanging registers, which the macro
  clock gates do not touch. power_01 gates the largest part of it that the
  RTL already holds by an enable, the hold queue's list registers.
