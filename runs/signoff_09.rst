signoff_09: first sign-off of metal revision 2 at 1 GHz
=======================================================

A whole sign-off run of ``signoff/bise_metal_rev2_1ghz.toml`` on the first
revision 2 layout (commit 7b0c01c, the ECO stage of metal_01), before the
bench patch existed, to find what the configuration and the layout miss.

A run of frozen and equiv alone before it (commit 5b08cf3) failed frozen on
every layer from M1 to M7:

.. code-block:: text

   FAIL  frozen       7 of 20 items passed, 123 s
           fail layer/M1: 27 changes: _001299_ (VIA12 new at 19.359 53.001), ...
           fail layer/M7: 3 changes: _003732_ (VIA67 new at 59.088 121.552), ...

The configuration had listed under ``layers`` the layers that the ECO may
change, but sign-off holds the listed layers unchanged. The layers are now
those the ECO must not touch, V7 to M9, which carry only the power grid, and
the reason names M1 to M7 as the layers changed at the changed nets. Every
other frozen item passed: ports, pins, pin order, outline, placement, base
layers and clock tree unchanged, no cell added, removed, moved or resized,
and 28 nets rerouted, the ECO stage's changed nets.

The whole run then gave:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  slack        45 of 45 items passed, 181 s
   PASS  lvs          7 of 7 items passed, 246 s
   PASS  drc          3 of 3 items passed, 721 s
   PASS  rtl          7 of 7 items passed, 803 s
   FAIL  bench        0 of 12 items passed, 427 s
   figures: ... setup_slack_ns=0.072824 hold_slack_ns=0.007031 ...

Setup at SS (+72.8 ps) and hold at FF (+7.0 ps) stand against +72.2 and
+7.2 ps on the base layout. The bench, gatesim, coverage, mutants, power, IR
and the bench figures of the goals failed on the released bench, which
expects ID 0x0B15_E001 and revision 1 poison; that was expected before the
bench patch (bench_2_3). The record failed for want of a row. The release run
release_2_3 signs the revision off with the patched bench.
