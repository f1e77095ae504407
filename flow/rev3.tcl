# PART
# Revision 3 of bise: the base's top, outline, pins and settings. Only the limits that the floorplan check and
# the static drop at the floorplan read are revision 3's own (equal to the base's).
set limits_name bise_rev3

# CLOCK TREE
# On revision 3's tree one delay buffer left reg_clk 6.6 ps of output hold in the shift mode at FF in
# sign-off, under the +7.2 ps that the part keeps there; a second one adds about 11 ps.
set forwarded_delay {reg_clk 2}
