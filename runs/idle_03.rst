idle_03: revision 3's idle power and the idle bounds' bad inputs
==================================================================

``make rev3-idle-power`` runs the derivative's idle stimulus and script on
revision 3's final netlist at both grades, with the bounds of the
specification ("Revision 3 of bise", "Idle bounds") in the script: no edge
at any macro clock pin in the window, the total, macro and clock-network
groups below release 2.3's table (``flow/idle_power_release_2_3.txt``,
idle_02), and the total at most 8.40 mW at 800 MHz and 10.13 mW at 1 GHz.
The grades' labels (bise_rev3, bise_rev3_1ghz) are mapped onto the
reference's columns (bise, bise_1ghz). It runs in ``make rev3-checks`` and
so in make signoff.

On layout 2 (commit 5f6c212, routed DEF 175cce47..., the layout of
signoff_14):

.. code-block:: text

   group                    bise_rev3    bise_rev3_1ghz
   macros                      1.1601            1.1601
   clock network               2.4093            3.0103
   registers                   4.3506            5.4305
   combinational               0.0221            0.0250
   hold cells                  0.0001            0.0001
   spare cells                 0.1258            0.1571
   total                       8.0679            9.7831

   against idle_power_release_2_3.txt, mW (change)
   macros                   26.9841  -25.8240         33.4401  -32.2800
   clock network             2.6463   -0.2370          3.3066   -0.2963
   total                    34.1291  -26.0612         42.3599  -32.5768
   bise_rev3                   8.0679  at most 8.40
   bise_rev3_1ghz              9.7831  at most 10.13
   bise_rev3: 0 edges at 0 of 9 macros, 0 macros with a clock pin unknown
   bise_rev3_1ghz: 0 edges at 0 of 9 macros, 0 macros with a clock pin unknown
   IDLE POWER PASS

The macros keep only their leakage, 1.16 mW. The clock network falls by
0.24 mW although the 12 ICGx5 are clock cells, since the tree no longer
drives the macros' clock pins. The total is 8.07 / 9.78 mW against the
estimate of about 7.5 / 9.1 mW; the difference is the registers (4.35 mW,
unchanged from release 2.3), which the estimate took at the derivative's
share. Layout 1 read 8.10 / 9.83 mW.

Bad inputs
----------

Each was run through ``scripts/idle_power.py report`` with revision 3's
bounds:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - release 2.3's own activity and power, as if revision 3's (its
       activity step run again to count the clock edges)
     - FAIL: macros, clock network and total equal to the reference (not
       below), totals 34.13 / 42.36 mW over 8.40 / 10.13, 48,000 edges at
       9 of 9 macros at each grade
   * - the same before the rounding fix (commit c446269)
     - the clock-network row passed by a rounding difference of the sum;
       the script now compares at the table's four decimals, and the row
       fails
   * - a summary written before the clock edges were counted
     - FAIL: no clock edges counted for the macro, run the activity step
       again
   * - a reference column that does not exist (bise_2ghz)
     - FAIL: the reference has no column bise_2ghz
   * - a bound on a grade that is not given, and an unparsed bound (8,40)
     - FAIL with each reason
   * - revision 3 against a bound of 8.00 mW
     - FAIL: 8.1022 at most 8.00 (layout 1)

Not covered
-----------

- A macro clock pin unknown for part of the window fails the edge bound,
  but no input was made to show it.
- As in idle_01, about 32,000 nets stay unknown for part or all of the
  window and are taken at a duty of 0.5 with no toggles.
