bench_2_3: the bench of metal revision 2
========================================

The revision's bench is the released testbench with ``eco/metal_rev2/tb.patch``
applied to the same copy as the RTL patch. The specification's "Revision 2
checks" says which test covers which behaviour. These were run with the
sign-off command's function checks on the patched copy, and with the
project's own checks.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bise_metal_rev2: lock, design, bench, coverage, mutants
     - pass, 12 of 12 runs, lines 100 % (824 of 824), branches 99.4 % (329
       of 331, neither miss in changed logic), mutants 30 of 30 and 20 of 20
   * - bise_metal_rev2_1ghz: lock, design, bench
     - pass, 12 of 12 runs
   * - bise (released bench and RTL): lock, design, bench
     - pass, 12 of 12 runs
   * - four-state bench of the revision, both grades
     - 12 of 12 runs at each grade
   * - counter unit bench (``make counters-bench``)
     - pass, 340,239 cycles, about 3 s
   * - own mutants of the changed lines (``make metal-rev2-mutants``)
     - 13 of 13 caught, the unchanged copy passes

One sign-off mutant fell on a changed line (bise_counters.sv line 70, the
enable stuck at 1) and test=birsp_errors caught it.

Each new check was seen to fail on a bad input:

- The released bench on the patched RTL fails all twelve runs (``ID read
  0b15e002, expected 0b15e001``; in test=ecc ``poison 1 ... expected poison
  0``).
- The patched bench on the released RTL fails all twelve runs. test=registers
  reads ``ID reads METAL_REV 1, expected 2``, and ten of the 18 directed lines
  of test=ecc fail, for example ``stored poison bit flipped, logged poison 1:
  drained with poison 0 corr 0 uncorr 0 meta 1, expected poison 1``. The other
  eight (clean and corrected-only lines, and a flipped poison bit on a line
  logged clean) behave alike in both revisions.
- The unit bench on the released bise_counters.sv fails with ``count_corrected
  0000, expected ffff after 65536 events``.
- The mutant check with the released bench fails (12 of 13, METAL_REV 1
  survives, and the unchanged copy fails).

Weaknesses found and left:

- The twelve runs never reach 0xFFFF. Saturation is checked on the RTL by
  the unit bench only; the layout's spare-cell version rests on the
  equivalence check.
- The unit bench drives its own event pulses. The real event path, a toggle
  on clk_mem edges, is covered only at low counts by the full bench.
- With scan_en high a saturated count still clocks; not tested, since the
  clock gate's test pin is held low in the functional mode.
- Two flipped metadata bits in one line escape the parity in both revisions
  and leave unpoisoned. Every metadata error the bench places is one bit.
- In the own mutant check the model catches the poison mutants before the
  directed checks are reached, so the directed checks alone are shown to
  catch only the revision 1 behaviour.
