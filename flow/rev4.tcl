# PART
# Revision 4 of bise: revision 3's settings, with revision 4's limits for the floorplan check.
source [file join [file dirname [info script]] rev3.tcl]
set limits_name bise_rev4

# SHIFT-MODE HOLD
# On revision 4's first layout reg_wdata[20] came out of routing at +0.4 ps of shift-mode hold at FF in the
# flow and -0.1 ps in sign-off, from 5 ps or more at the shift stage, so inputs get their delay cells there
# below 10 ps.
set shift_hold_margin 10               ;# ps
