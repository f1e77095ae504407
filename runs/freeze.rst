RTL freeze
==========

The RTL was frozen at commit 146301c, the last commit that changed rtl/
before the layout work.
From here on an RTL change needs a reason from a report, a review or a
failing test, named in its commit message and recorded here.

What the frozen RTL had passed when it was frozen:

- the testbench's twelve runs, coverage (100 % of lines, 99.4 % of branches)
  and mutants (86.7 % of all, 85.0 % of control), in sign-off run
  signoff_01;
- the equivalence of the synthesized netlist with the RTL, and of the placed
  and routed netlists with the synthesized one (signoff_01, route_07);
- the gate-level runs of the synthesized netlist (signoff_01).

Outline
-------

The first outline followed the synthesized area on every run. After the
tracker change below it was derived once more, at 53 % starting utilization
over the netlist of commit 8852f10, and written into flow/settings.tcl as
stated numbers (commit 38ea49d). The floorplan check fails when a run's
outline, notch or core margin differs from them. The outline is drawn as a
rectilinear DIEAREA (database units of 1 nm, origin at the south-west
corner):

.. list-table::
   :header-rows: 1

   * - item
     - first outline (commit 146301c)
     - stated outline (commit 38ea49d)
   * - bounding box
     - 201.906 x 173.340 um
     - 190.350 x 173.340 um (32,996 um2)
   * - notch (north-east, for the link layer)
     - 95.688 x 51.030 um
     - 90.180 x 51.030 um
   * - south arm
     - 201.906 x 122.310 um
     - 190.350 x 122.310 um
   * - north arm
     - 106.218 x 51.030 um
     - 100.170 x 51.030 um
   * - die outline vertices (um)
     - (0, 0), (201.906, 0), (201.906, 122.310), (106.218, 122.310),
       (106.218, 173.340), (0, 173.340)
     - (0, 0), (190.350, 0), (190.350, 122.310), (100.170, 122.310),
       (100.170, 173.340), (0, 173.340)
   * - core margin
     - 1.08 um
     - 1.08 um
   * - core area of the L
     - 29,310 um2
     - 27,612 um2
   * - starting utilization
     - 53.0 %
     - 53.0 % (floorplan of the build of commit 38ea49d)

The specification's outline goal (die area at most 35,000 um2, the bounding
box of the first outline) holds for the stated outline.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 8852f10
     - the tracker's entry flops sized by CT_DEPTH (32) instead of 64
     - a tracker entry is freed no later than its conflict-table line and
       the lowest idle entry is allocated, so entries 32 to 63 were never
       used; the mutants that survived there showed it
   * - a5ed48c
     - the ID register's bits 3:0 become METAL_REV, each bit from a pair of
       tie cells (TIEHIx1, TIELOx1) behind the wrapper bise_metal_rev, read
       as 1, so the ID still reads 0x0B15_E001
     - the base-layer release (release 2.2) needs a field that software
       can read to tell metal revisions apart, set by metal alone; planned
       in the architecture's section on spare cells and metal revision
   * - 47323a4
     - metal revision 2 as a patch in eco/metal_rev2 that make applies to a
       copy of rtl/ and tb/: each ECC count's clock gate enable takes "count
       not all ones", drain_poison of the decoded line is the logged poison
       OR uncorrectable OR metadata parity error, and METAL_REV is 2 (ID
       0x0B15_E002); rtl/ and tb/ stay as released in 2.2
     - a stuck bit in one log row corrects about one drained line in 256,
       so at the full drain rate the corrected count wraps about every
       42 ms and a poll can read any value; a front end that stores
       drain_poison with the line stored uncorrectable data, and lines whose
       stored poison bit had flipped, as good (design review M4). Both are
       mended in metal on the release 2.2 base layers, so the released
       sources stay as they are and the change is a patch
   * - 0c0a6f8
     - the derivative bise_long_reach as a patch in parts/long_reach that
       make applies after revision 2's, to a copy of rtl/ and tb/: the top
       renamed bise_long_reach with CT_DEPTH 48, the hold queue two banks of
       the base's pair (64 entries, 6-bit links, a 7-bit count, the room
       test at 63), the part identifier 0x0B15_E48 and METAL_REV 1 (ID
       0x0B15_E481); rtl/ and tb/ stay as released
     - a host that answers within 32 ns needs a loop of up to 46 cycles at
       1 GHz, past CT_DEPTH 32 and the 32-entry queue; the specification's
       section on the derivative derives both sizes
   * - 85f1134, 0dabdf4
     - bise_long_reach's patch gives each of the 16 macro clock pins a clock
       gate inside its SRAM wrapper (log banks by bank_enable, hold-queue
       register files by each bank's write and read enable, the tracker's
       by alloc_valid and issue_now, scan_en as test enable), and puts the
       hold queue's list registers on a gate enabled by an append or a
       release; nothing changes at the ports, and rtl/ and tb/ stay as
       released
     - every macro clock pin ran ungated at 1.345 pJ an edge, so the
       derivative drew 13.03 / 16.23 mW more than the base part on the
       workload and 44.01 / 54.65 mW idle (idle_01); gated it draws
       58.53 / 72.79 mW and 8.40 / 10.13 mW (power_01, signoff_13)
   * - 290194e
     - revision 3 of bise as a patch set in parts/rev3 that make applies
       after revision 2's, to a copy of rtl/ and tb/: each of the 12 macro
       clock pins gets a clock gate inside its SRAM wrapper (log banks by
       bank_enable, the hold queue's register files by write_valid and
       select_valid, the tracker's by alloc_valid and issue_now, scan_en as
       test enable), and the revision field reads 3 (ID 0x0B15_E003); the
       bench patch changes only the expected ID, and rtl/ and tb/ stay as
       released
     - the base part's 12 macro clock pins edge in every cycle, so it draws
       68.96 / 85.90 mW on the workload and 34.13 / 42.36 mW idle
       (idle_02); revision 3 is the base part's next all-layer stepping,
       with revision 2's behaviour in its RTL; the hold queue's list gate
       was measured and left out (listgate_01)

Synthesis at CT_DEPTH 32, before and after the tracker change:

.. list-table::
   :header-rows: 1

   * - figure
     - commit 26e1891 (before)
     - commit 8852f10 (after)
   * - cells
     - 50,349
     - 44,139
   * - registers
     - 14,389
     - 13,328
   * - cell and macro area
     - 15,346.8 um2
     - 14,445.1 um2

After the change the bench's twelve runs pass with one BISnp per cycle, the
synthesized netlist is equivalent to the RTL, coverage is 100 % of lines and
99.4 % of branches, and mutants are caught at 28 of 30 (all) and 20 of 20
(control), from sign-off runs with --only design, bench, coverage and
mutants on commit 8852f10.

The metal revision field left the bench's twelve runs passing at both grades
(the ID reads as before), coverage at 100 % of lines and 99.4 % of branches
and mutants at 30 of 30 and 20 of 20 (bench_2_2). Synthesis keeps the eight
tie cells as written. The netlist changed beyond the read multiplexer:
44,172 cells against 44,180, and 1,665 SLVT cells against 744 (3.8 % against
1.7 %), with the estimate's latest path moved from the counters to the
tracker's issue loop; the cell and macro area is 14,448.5 um2 against
14,443.4 um2, so the stated outline stays.
