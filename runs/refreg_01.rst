refreg_01: clk_core at the port budgets' reference registers
============================================================

The standalone SDCs of the hand-off are resolved at SS, so every clk_core
port budget in them counts from one register, the one nearest the mean
clock arrival at SS. Sign-off resolves the same constraints at each corner
and picks its own register there. The two were last compared at FF on the
release 1.0 layout. We measured them again on the release 2.2 layout (the
routed database of signoff_08, whose DEF release_2_2 rebuilt with the same
SHA-256, d0dc8e2abc7f88fd...).

The registers were read from the resolved SDCs of release_2_2: the
hand-off's ``bise_func.sdc`` and ``bise_1ghz_func.sdc``, and sign-off's
effective SDC of the func mode at SS and FF for ``bise`` and ``bise_1ghz``.
Every clk_core budget in a file names the same register:

.. list-table::
   :header-rows: 1

   * - SDC
     - clk_core reference register
   * - hand-off, both grades
     - spare_47_scan_flop/CLK
   * - sign-off at SS, both grades
     - u_bi.u_bic.queue_addr[7][36]$_DFFE_PP_/CLK
   * - sign-off at FF, both grades
     - u_bi.u_walker.u_response.out_data[43]$_DFFE_PP_/CLK
   * - sign-off at TT, both grades (not measured)
     - u_log.g_input[1].entry[551]$_DFF_P_/CLK

The integration notes still named ``u_log.write_data[379]$_DFF_P_/CLK`` for
clk_core and ``u_drain.out_line[173]$_DFF_P_/CLK`` for clk_scan, which were
the picks on the release 2.0 layout. On this layout the hand-off names
``spare_47_scan_flop/CLK`` and
``u_bi.u_tracker.allocate_select[0]$_DFF_PP1_/CLK``.

What was run
------------

``make reference-clock`` (``scripts/reference_clock.tcl``) with
``PNR_DIR``, ``REFERENCE_HANDOFF`` and ``REFERENCE_SIGNOFF`` pointed at the
release 2.2 database, views and sign-off output, 4 threads, 25 s for the
four sessions. Each session is one corner and one grade, reads the grade's
functional SDC on wires extracted before and after it, as the ECO stage's
timing does, and reports the rising clk_core arrival at each register. The
target failed, as it must, with a missing sign-off folder and with an SDC
that names no reference register (``constraints/bise_func.sdc``, which is
unresolved).

FF, 800 MHz (the 1 GHz session reads the same)::

    mean of the session's registers 188.1, its own pick u_log.g_input[0].entry[565]$_DFF_P_/CLK
    register                                                        early     late   midway late-ours
    spare_47_scan_flop/CLK                                          176.0    204.7    190.3     +0.0
    u_bi.u_bic.queue_addr[7][36]$_DFFE_PP_/CLK                      175.5    204.8    190.2     +0.1
    u_bi.u_walker.u_response.out_data[43]$_DFFE_PP_/CLK             174.0    202.4    188.2     -2.3

SS, 800 MHz (the same at 1 GHz)::

    mean of the session's registers 309.1, its own pick spare_47_scan_flop/CLK
    register                                                        early     late   midway late-ours
    spare_47_scan_flop/CLK                                          284.3    333.9    309.1     +0.0
    u_bi.u_bic.queue_addr[7][36]$_DFFE_PP_/CLK                      283.5    334.1    308.8     +0.2
    u_bi.u_walker.u_response.out_data[43]$_DFFE_PP_/CLK             283.1    332.4    307.8     -1.5

A one-off session on the same layout read ``u_log.write_data[379]`` at
278.4 / 323.6 ps at SS and 173.0 / 199.6 ps at FF (early / late), a late
arrival 10.3 ps (SS) and 5.2 ps (FF) before our register's, so it is no
longer near the mean.

Results
-------

Sign-off's register less ours, in ps. Release 1.0 is the figure of the
integration notes from a session on the FF parasitics of signoff_04; the
README of that commit gave 1.8 ps for the same comparison without naming
early or late. The 1.7 ps is kept because it alone names its quantity and
its session, and the release 1.0 database is no longer at hand to read it
again.

.. list-table::
   :header-rows: 1

   * - clk_core arrival, sign-off's register less ours
     - release 1.0 (signoff_04)
     - release 2.2 (refreg_01), 800 MHz and 1 GHz
   * - FF, late
     - -1.7
     - -2.3
   * - FF, early
     - not recorded
     - -2.0
   * - SS, late
     - not recorded
     - +0.2
   * - SS, early
     - not recorded
     - -0.8

Sign-off takes a reference register's late arrival in setup and its early
one in hold (eco_01). At FF a parent that times the standalone SDC thus
reads input hold up to 2.0 ps and output setup up to 2.3 ps better than
sign-off, and input setup and output hold worse by as much. At SS the two
lie within 0.8 ps.

Not checked
-----------

- The TT corner, where sign-off picks a third register; the flow has no TT
  session.
- clk_scan in the shift mode, whose budgets count from a register of their
  own.
- Why the layout tool's pick at FF (u_log.g_input[0].entry[565]) differs
  from sign-off's. Sign-off's register reads 188.2 ps midway against the
  session's mean of 188.1 ps.
- The standalone SDCs hang every clk_core budget on a spare flop. A metal
  revision that reconnects that flop's clock would move every clk_core
  budget of the hand-off. Whether a metal fix may touch it was not traced.
