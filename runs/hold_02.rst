hold_02: trials of the hold recovery
====================================

Four layouts from the same synthesized netlist, outline and pins as release
2.0, each from floorplan to the ECO at the flow's fixed four threads (about
three minutes each). They ran from the working tree between commits e3697af
and f1cd816; each is named by what it held. Hold cells are counted by
``scripts/hold_report.tcl`` on the routed database; timing is the flow's own
report after the ECO (``eco_summary.txt``, one mode and corner a session, on
extracted wires), in ps. Release 2.0 is the layout of hold_01.

.. list-table::
   :header-rows: 1

   * - trial
     - what it held
     - hold cells (tree / shift / global route / ECO)
     - placed cells
     - cell area (um2)
     - setup SS, 1 GHz
     - hold FF, func
   * - release 2.0
     - stitched by location, buffer chains
     - 11,638 (8,915 / 162 / 1,346 / 1,215)
     - 66,616
     - 10,043.9
     - +23.4
     - +10.2
   * - A
     - chains ordered by leaf; one delay cell for each short SRAM input,
       input port and scan hop in the tree stage; delay cells free to hold
       repair in that stage
     - 4,127 (2,508 / 143 / 1,476 / 0)
     - 59,048
     - 9,390.9
     - +45.8
     - +10.0
   * - B
     - A, with the delay cells sized again and added at global route, and one
       HB4xp67 for each shift-mode input in place of three BUFx2
     - 4,879 (2,509 / 49 / 1,496 / 825)
     - 59,733
     - 9,418.6
     - +48.0
     - +10.9
   * - C
     - B, with ECO hold repair mending only the ends that miss the margin
     - 4,056 (2,509 / 49 / 1,496 / 2)
     - 58,910
     - 9,358.4
     - +47.9
     - +10.9
   * - D
     - C, with hold repair in the tree and global route stages mending only
       the ends that miss the margin (commit f1cd816)
     - 2,495 (2,107 / 47 / 326 / 15)
     - 57,428
     - 9,274.3
     - +31.3
     - +10.2

What decided:

- Trial A showed the cause of the scan class: with the chains ordered by
  leaf, hops across leaves fell from 6,932 to 665 and scan hold cells from
  5,247 to 520. The SRAM class fell from 2,047 to 997 cells, almost all one
  delay cell a pin, and the port class from 2,682 to 1,758.
- A first try of B lifted the delay cells' don't-use for the whole flow;
  placement repair then made 606 port buffers HB1xp67, and the shift-mode
  step stopped on a port without a port buffer. The delay cells are now free
  only from the hold steps on (``flow/hold_delay.tcl``).
- B against A: the shift-mode cells fell from 143 to 49, but the ECO added
  825 cells. Its log shows one end 0.8 ps under the margin (hold slack 9.2 ps)
  and 825 buffers inserted, the worst end ending at 10.8 ps: the repair pads
  every end within its own allowance above the margin once any end misses.
  At global route the same happened, 1,283 buffers for 17 ends that missed.
- C keeps the ECO to the ends that miss (2 cells), and D does the same in the
  tree and global route stages. The margin is unchanged in both: every end
  still ends at 10 ps or more in the flow's report (+10.2 ps at FF). D's
  setup at 1 GHz is 16 ps lower than C's, because the repairs ran in a
  different order from the tree on; it keeps +31 ps at SS in the flow, where
  release 2.0's +23.4 signed off at +32.5.
- D is the layout taken to sign-off (signoff_07). Clock scheduling of the
  macro clock pins was not tried: with the target met at less than half of it,
  it could only shrink the SRAM delay cells, against skew and crossing-pair
  budgets that leave about 32 to 36 ps at FF with no reserve.

Routing: every trial's router markers were only the 1,734 at the notch edges
(``make route-markers``), so the delay cells' pin access and routing were
clean before their don't-use was lifted in the committed settings.
