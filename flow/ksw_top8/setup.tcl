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

# Units placed by data flow. Left to itself, global placement put the
# correction unit, the sequencer and the register file beside lane 0 at the
# south end, 370 um from the north row's broadcast registers. They stand
# around the middle channel instead, with the digit input at the channel's
# west end and the broadcast root, and only the row registers of the
# broadcast stay at their rows.
set middle_units {u_corr.* u_seq.* u_regs.* u_digit.* u_bcast.*}
set middle_exclude {u_bcast.g_row*}
set middle_density 0.55
set middle_east_reserve 25.0

# Clock trunk repeaters at most 125 um apart. The trunk's runs along the band
# and up the spine are 242 and 245 um here, against about 187 and 178 um in
# the six-lane top, and with one repeater each the placement estimate put
# the lane pins at 440 ps (run 36). A wire's own delay grows with the square
# of its length, and on M5 the best spacing for a BUFx16f comes to about
# 100 um, so each run gets two.
set clock_repeat_distance 125.0
