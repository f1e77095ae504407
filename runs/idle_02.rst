idle_02: idle power of release 2.3's base layout at both grades
==================================================================

Before gating the base part's macro clocks we measured the idle power of
release 2.3's routed base layout with the derivative's idle stimulus and
script, unchanged (``make idle-power``, commit 636252b). The layout was
rebuilt from that commit and its routed DEF equals release_2_3's (sha256
d0dc8e2a...). The stimulus, the parasitics and the grouping are those of
idle_01: every reset released, the region and CTRL written and read back, no
epoch, no traffic, 2,000 core cycles in the window, a SPEF extracted as
sign-off's power check extracts it, and sign-off's groups.

.. code-block:: text

   group                    bise    bise_1ghz
   macros                26.9841      33.4401
   clock network          2.6463       3.3066
   registers              4.3473       5.4264
   combinational          0.0216       0.0246
   hold cells             0.0001       0.0001
   spare cells            0.1298       0.1622
   total                 34.1291      42.3599

   bise: 2000 core cycles at 1.25 ns; macros 26.984 mW by Liberty and 0.000 mW of 25.500 mW planning
   figures, 0 of 9 macros enabled; 60785 nets annotated, 32079 of them unknown for some or all of the window

The macros are 79 % of the total at both grades. With no macro enabled in
the window, all of it is the Liberty power of the 12 free-running clock pins
and leakage. The table is committed as ``flow/idle_power_release_2_3.txt``
and is the reference that revision 3's idle check compares with.

Not covered
-----------

- As in idle_01, 32,079 nets stay unknown for part or all of the window
  (registers without reset) and are taken at a duty of 0.5 with no toggles.
- Idle power is computed in OpenROAD, not in the layout tool (tools/README.rst).
