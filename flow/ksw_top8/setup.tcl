# ksw_top8 settings: the six-lane top's, with what eight lanes change

source flow/ksw_top/setup.tcl
set design ksw_top8

# The spine comes out about 151 um wide, since the die is square and set by
# the height of four lane rows. The top's cells need far less: about 9,000
# um2 after repair, 37.5 um at a density of 0.5 over the lane stack.
set top_cell_area 9000.0

# The lane clock pins stand 233 um further from the entry than in the
# six-lane top, so their budget is 350 ps, and 350 + 225 ps in the lane stays
# under the 595 ps insertion limit.
set lane_pin_limit_ps 350.0
