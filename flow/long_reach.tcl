# PART
set design_top bise_long_reach
set limits_name bise_long_reach

# FLOORPLAN
# The base's notch and height with a wider die, from the five steps on the first synthesis at CT_DEPTH 48
# (8,499.3 um2 of cells and 7,665.1 um2 of macros at 53 %). The width is rounded up to 1.728 um, the least
# step that keeps the notch pins on the M5 and M7 tracks and the rows on the site grid.
set die_width 207.630
set hold_queue_macros 4
# The bank row stays where the base has it, so that the drain strip and the divided clocks keep their reach
# from the clock root. The extra width of the south arm lies east of the row, under the RwD ingress.
set bank_row_west 64.368

# PINS
set pin_table [file join [file dirname [info script]] pins_long_reach.csv]
