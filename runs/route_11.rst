route_11: router markers at the notch, and V7.M8.AUX.2 in the DRC deck
=======================================================================

Flow of commit 38ea49d (sized tracker, stated outline), routed in our own
folder with four threads, with and without a trial change to the notch pins.
A small case was routed and checked on its own. The DRC deck output of
signoff_03 and of a sign-off DRC run on the trial layout were read.

Router markers at the notch pins
--------------------------------

Every layout so far ended with 1,734 router markers, two at each of the 867
pins on the notch's west and south edges, and none elsewhere::

    [WARNING DRT-9950] 1734 violations lie between ports or fixed metal and a notch of the die,
    which counts as an obstruction (first: m2s_bic_addr[0]). No wire mends them.
    Violations left: 293 Lef58SpacingEndOfLine on M5, 293 Short on M5, 292 ... M7, 142 ... M4, 140 ... M6

Each pair is a short 2 nm wide across the notch edge and an end-of-line
spacing against it, between the pin and an obstruction that the router
derives from the notch. The flow places no blockage there. The pins already
reach inward from the edge, on tracks, at the layers' least width, and
turning the edge spacing off changed nothing. Pins reaching 48 nm or 192 nm
into the notch still left shorts.

The smallest case is a 10 x 10 um L with a 4 x 4 um notch, four buffers and
eight pins on M4 and M5 (M6 and M7 in a second copy), two on each notch edge
and two on each outer edge. The router marks each notch pin once with each
kind of marker and leaves the outer pins clean. OpenROAD's own checker
(``drt::check_drc``) finds nothing on the same DEF, and flags a wire end left
loose at the notch edge in a broken copy of it, so it does see the notch and
exempts the pins. The router's help says that its checker marks pins on the
inner edges of a polygon die. The markers are therefore the router's own, and
tools/README.rst describes them.

A trial change set the notch pins back from the outline. At 71 nm the small
case still had spacing markers, and at 72 nm, the spacing to wide metal of M4
to M7, it was clean on every layer. On the block the router then ended with
no marker, sign-off's routing check and its DRC (72 of 360 windows, one of
them over notch pins) passed, and setup slack at sign-off moved from +116.9 to
+43.5 ps on one placement. Over five placement seeds global-route setup
ranged from +33 to +127 ps without the change and from +12 to +97 ps with
it, so the spread between seeds was larger than the change. The change was
not kept: the link layer abuts the block at the notch, and its wires would
have to reach 72 nm into the block's outline to meet pins that no longer
touch the edge.

The pins stay on the outline. The item is a 'tool:' row in signoff/pending,
and scripts/route_markers.py stands in for a clean router log. It reads the
router's marker reports of the route and the ECO and fails on any marker that
is not a short or end-of-line spacing between one port and the notch
outline, or on a line that it cannot read. It passed on the layout of commit
38ea49d (1,734 markers between 867 ports and the notch, no others) and failed
on a copy of that report with one short added between two inner nets.

V7.M8.AUX.2 in the DRC deck
---------------------------

The deck's output holds V7.M8.AUX.2 markers that sign-off does not judge
(17,890 in the windows of signoff_03, 16,760 in those of the trial run). The
design rule manual asks that a V7 be exactly as wide as M8 across the M8
wire, a self-aligned via. The deck codes it as a V7 that has no edge flush
with a vertical M8 edge. On the layouts read here every V7 cut is flagged:
all 75,131 of the trial layout, 70,658 in the core grid's M7 to M8 via arrays
and 4,473 in the register files' macro grid. No signal uses M8.

Cases drawn by hand show that the coding passes only a V7 under a vertical
M8 edge. A cut inside a 1.6 um strap, a cut flush with the strap's top edge
and even a horizontal M8 exactly as wide as the 32 nm cut are all flagged,
and only a vertical M8, or a strap that ends at the cut, passes. M8 runs
horizontally in ASAP7 and its least width is 40 nm, so no strap width, cut
pitch or offset in the grid removes the markers. A grid that joined M7 to M8
only at strap ends would not carry the current. The same coding is applied to
V5 under M6, which runs horizontally too. The V7 cuts stand 46 nm apart,
which meets the 45 nm spacing rule, so the via arrays' cut pitch is not the
cause. The grid is left as it is, and the markers are listed in the README.

Not checked
-----------

- The abutment with the link layer, for which we have no view.
- LVS, IR and the rest of sign-off on the trial layouts.
