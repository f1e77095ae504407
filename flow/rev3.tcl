# PART
# Revision 3 of bise: the base's top, outline, pins and settings. Only the limits that the floorplan check and
# the static drop at the floorplan read are revision 3's own (equal to the base's).
set limits_name bise_rev3
