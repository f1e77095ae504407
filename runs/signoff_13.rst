signoff_13: record runs of the gated bise_long_reach at both grades
===================================================================

The layout of power_01 (sources of commit 0dabdf4, views of commit
e8ae69e, and later commits up to 5072401, none of which changes the
layout) in our own build folder. Each configuration ran alone
with the record flag (``signoff run signoff/bise_long_reach.toml --record
-j 8``, then ``bise_long_reach_1ghz``), and ``make long-reach-checks`` ran
the project's own checks on the same layout. runs/signoff.csv was renewed
for the two configurations; the rows of the base part and revision 2 stay
those of signoff_10, since their layouts were rebuilt equal to
release_2_3's.

.. code-block:: text

   SIGNOFF PASS bise_long_reach: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS bise_long_reach_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures (800 MHz): power_mw=58.528 setup_slack_ns=0.18285 hold_slack_ns=0.009114
   figures (1 GHz):   power_mw=72.793 setup_slack_ns=0.052852 hold_slack_ns=0.009114
   PASS  mutants      2 of 2 items passed
           note: all: set aside by rule, without proof, and redrawn: 18. Each changes only a RAM's idle pins,
           unused reads or order of words, or scan mode

Every own check of the derivative passed: floorplan, clock report (clk_core
331.4 / 204.9 ps, and the macro pins counted against release 3.0's, a miss
recorded in power_01), shift-mode hold, router markers (only the 1,734 at
the notch), spare reach (19.1 um), static drop at the floorplan, scan shift
(16 chains), four-state reset check (the gate latches known after reset),
cell mix (SLVT 0.05 %), the bench in four states (12 of 12 runs at each
grade), the gating check on the RTL and the final netlist (gating_01), the
idle power against release 3.0's (IDLE POWER PASS) and the hold cells
(2,917 against 3,157).

Sign-off's mutant check caught 30 of 30 and 20 of 20. It set 18 draws aside
as changing only a RAM's idle pins, unused reads, the order of words or scan
mode, and drew others; no mutant that forces a macro clock gate open is
reported as surviving. Such a mutant would change nothing at the ports, and
the gating check is the one that catches it (gating_01).

The workload power is 58.53 mW at 800 MHz and 72.79 mW at 1 GHz, against
the base part's 68.96 and 85.90 mW, 10.43 and 13.11 mW under the target.
The static drop is 0.58 % and 0.72 % of VDD, down from 1.49 % and 1.85 %,
because the macros' Liberty clock power, which sign-off spreads over their
supply pins, is mostly gone.

.. code-block:: text

   group                          800 MHz                 1 GHz
   macros                           42.89                 53.26
   clock network                     3.71                  4.63
   registers                         7.42                  9.26
   combinational                     4.10                  5.13
   hold cells                        0.27                  0.34
   spare cells                       0.14                  0.18
   total                            58.53                 72.79

The DRC deck's stock markers number 66,188 (release 3.0: 65,253), in rules
that sign-off does not judge; they were not traced.
