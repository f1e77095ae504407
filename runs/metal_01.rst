metal_01: metal revision 2 ECO stage
====================================

The ECO stage maps the patch of eco/metal_rev2 onto spares of the release 2.2
base database, rewires two tie pairs, routes the changed nets with every other
net held and splices their wires into the patched DEF (``make metal-rev2``,
flow/metal_rev2.tcl, flow/metal_route.tcl, flow/splice_def.py). Two mappings
were routed and timed. Timing is the flow's, on extracted wires, one mode and
corner a session.

Budget before mapping
---------------------

We timed the base layout at SS under the 1 GHz constraints first. The
incrementer already holds the inverted carry into bit 15 (``_023762_``, the OR
of the inverted outputs of bits 14 to 0), at 996.2 ps. The clock gate's enable
is required at 1,191.9 ps (setup 56.0 ps, clock arrival 1,246.6 ps less
uncertainty and pessimism). That leaves 195.6 ps for two NOR2x1 and their
wires, and the nearest NOR2 spares are 2.3 um from the carry's driver and
5.5 um from the corrected count's gate. So the detection was not registered.

First mapping
-------------

The poison took a NOR2 of the uncorrectable and parity nets and an AO22 (one
pair tied low) as AND2 with the inverted poison, each at the middle of its
pins. The uncorrectable flag is made at (46, 51) um, some 70 um south of the
poison logic at (52, 121) um, so the NOR2 landed halfway and the flag's
INVx1 drove 12.5 fF:

.. code-block:: text

   Startpoint: u_drain.read_line[310]$_DFF_P_  Endpoint: u_drain.out_flags[3]$_DFFE_PP0P_ (clk_mem, 1 GHz, SS)
     92.362 1872.406 ^ _062026_/Y (INVx1_ASAP7_75t_R)        slew 193.6
    123.312 1995.718 v spare_27_nor_0/Y (NOR2x1_ASAP7_75t_R)  slew 126.3
     79.746 2075.465 v spare_28_mux_0/Y (AO22x1_ASAP7_75t_R)
                                    -4.307   slack (VIOLATED)

Second mapping (taken)
----------------------

The flag crosses the 70 um on a spare BUFx2 driven from the gate that makes
it inverted (``_030809_``, an AND3), and the AO22 at the poison logic takes it
directly, with a NOR2 of the poison and the parity error as its other input.
The poison comes early from its register, so it takes a spare inverter. The
counts keep the first mapping.

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - farthest pin (um)
   * - spare_09_nor_1, spare_13_nor_0
     - corrected count all ones, new enable
     - 11.3, 25.1
   * - spare_09_nor_0, spare_14_nor_0
     - uncorrectable count all ones, new enable
     - 15.9, 34.0
   * - spare_26_buffer
     - inverted uncorrectable flag across the drain
     - 68.9
   * - spare_28_mux_0, spare_28_nor_1, spare_28_inverter_1
     - inverted new poison, poison and parity clear, poison
     - 68.9, 8.1, 24.7
   * - u_regs.u_metal_rev.g_bit[0].u_low, g_bit[1].u_high
     - METAL_REV bits 0 and 1
     - 3.5, 0.4

Eight spares in five groups and 28 changed nets, routed in the scratch
session in about 4 seconds with the 1,734 notch markers and no other.

.. list-table::
   :header-rows: 1

   * - path, 1 GHz, SS (ps)
     - base
     - first mapping
     - taken
   * - out_flags[3] (poison), clk_mem
     - not on this path
     - -4.3
     - +116.8
   * - enable of the corrected count's gate
     - +697.8 (event only)
     - 
     - +136.2
   * - enable of the uncorrectable count's gate
     - +677.5 (event only)
     -
     - +74.6
   * - count[15] of the corrected count
     - +197.8
     -
     - +184.4
   * - worst setup, 1 GHz / 800 MHz
     - +66.4 / +199.7
     - -4.3 / +199.3
     - +66.4 / +199.2
   * - worst hold, FF
     - +10.1
     - +9.7
     - +9.7

The worst setup path stays the base one (u_bi.u_walker.u_response.in_ready
to sf_rsp_ready). Hold at FF reads 0.4 ps less on an input port path
(m2s_bic_addr[27]); its own wires did not move, so the change is in the
extracted neighbours of the rerouted nets and in the reference register's
arrival. The "first mapping" column's count paths were not read.
