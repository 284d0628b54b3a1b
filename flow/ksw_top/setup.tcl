# Top level settings, read by synthesis and by every layout stage

set design ksw_top
set clock_port core_clk
set clock_period_ps 1000

# Logic mapping target, in ps, as for the lane: the mapper sees neither the
# clock uncertainty, the late derate, the scan flops nor the wires, so it gets
# 800 of the 1,000.
set synth_delay_target_ps 800
set macros {}

# Hardened lanes: black boxes in synthesis, linked in layout to the views
# written from the lane's own run.
set blocks {ksw_lane}
set block_views build/ksw_lane/views
set lane_cell ksw_lane

# cell flavours, the first one for flops, ties and taps
set vt_flavours {L}

# flavours that only cells instantiated in the RTL use (the clock gate)
set fixed_flavours {R}

# Flavours that timing repair and the clock tree may use. The specification
# allows SLVT on at most 28% of the cells; each stage reports the share.
set repair_flavours {SL}

set site asap7sc7p5t
set tap_distance 25

# Floorplan. The lane origins sit on the common period of the M4 and M6
# tracks (0.048 and 0.064 um), so lane pins land on the top's tracks. The
# core margin is 37 rows, on both the site and the row grid.
set track_period 0.192
set core_margin 9.99
set channel_limit 12.0

# The spine between the lane columns holds every top cell and takes the key
# pins at its north end. The eight-lane top came to 5,831 um2 of cells at
# placement; six lanes drop two key and two result pipes (400 um2), and the
# tree, hold and slew repair added about 30% there, so we plan 7,000 um2 at
# a density of 0.5 over the lane stack's height. The 396 key pins take every
# second M5 track (0.096 um a pin, 38.0 um).
set top_cell_area 7000.0
set spine_density 0.5
set key_pin_pitch 0.096
set lane_halo 1.08
set clock_band 4.32
set row_min_width 5.0
set pin_length 0.5

# M7 kept off a strip along each lane's pin edge, um inside and outside the
# edge: a track within 0.5 um inside carries a via whose M6 pad would touch
# the lane's obstruction, and the first track outside must clear it by the
# M6 spacing.
set m7_edge_inside 0.5
set m7_edge_outside 0.1

# result edge slices: spread along the spine over this many channel heights
set result_spread 5.0

# buffer in front of each lane row's correction registers
set row_buffer BUFx4_ASAP7_75t_L

# placement density: at least this, and at least the rows' fill plus the margin
set place_density 0.60
set place_density_margin 0.10

# Scan: four chains on core_clk and one on apb_clk, on the scan port bits
# that the lanes leave free.
set scan_chains {core_clk 4 apb_clk 1}

# The test ports are timed and buffered free of the case analysis, so that
# scan_en's 8,000 loads get a buffer tree and the shift paths hold repair.
# The chain inputs are freed too: held constant, they got no port buffer, and
# the long wires from the south edge to the first flops went unrepaired.
set free_test_ports {scan_en test_mode scan_in*}
set scan_swap_script flow/dft/scan_swap.tcl
set scan_stitch_script flow/dft/scan_stitch.tcl

# Clock trunk: SLVT repeaters at most this far apart, on wires of double
# spacing. The
# trees below the taps use SLVT buffers too, as the lanes' trees do, so that
# both follow the corners alike.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_repeat_distance 250.0
set register_buffer BUFx12_ASAP7_75t_SL
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}

# The top's registers are balanced to the lanes' mean register arrival, which
# the lane's final clock report gives as 197.2 ps from its pin at SS
# (flow/lib/clock_report.tcl on the routed lane). Each early leaf of the
# register trees gets at most delay_line_limit delay buffers in front of it.
set lane_clock_mean_ps 197.2

# Stream ports, whose registers sit on leaves no later than that mean, how
# far from a row's register root a late leaf may be hung on it, and how late
# other leaves may be
set port_streams {digit_ key_ result_}
set port_root_reach 80.0
set late_leaf_margin_ps 20.0
set delay_buffer BUFx2_ASAP7_75t_SL
set delay_step_ps 15.0
set delay_line_limit 24

# how far, in um, a leaf buffer may stand from the median of its registers
set leaf_offset 10.0

# Repair margins after the tree, ps. A hold margin of 20 ps took more than
# 10,000 buffers, most of them on scan paths between neighbouring flops.
set setup_margin 0
set hold_margin 10

# Setup margin of the repair at global routing, ps. In run 28 that repair
# left the correction unit's multiplier at +0.0 ps, the hold buffers after
# it took it to -1.8 ps and extraction to -6.7 ps (run 27: -1.7 and +1.0).
set grt_setup_margin 10

# Hold margin on the inputs with long wires to their port registers, at
# global routing, ps, on top of the one above. Global-route estimates read
# the wire from the west digit pins to their registers at twice its extracted
# delay (87.7 against 43.5 ps at FF on digit_data[20]), so those paths left
# global routing at +31 ps and missed hold by 9.6 ps once extracted, 41 ps
# worse. The key pins stand next to their registers and lost 5 ps. With the
# key inputs in the list, the repair added 1,890 hold buffers; without them,
# global routing added 218 cells in all, 175 of them slew buffers.
set port_hold_inputs {digit_valid digit_data* result_ready*}
set port_hold_margin 50

# Slew margin of the repair at global routing, percent. Extracted slews came
# out 16 to 25% over the global-route estimates on long nets (the correction
# unit's t_inverse[20] net of 54 loads: 288 against 334 ps at SS), so the
# margin is 30 rather than the lane's 10.
set slew_margin 30

# The routed database goes through the ECO stage (flow/lib/eco.tcl) for
# the hold and slew misses that only extraction shows.
set eco_stage 1

# Hold margin of the ECO repair, ps. The stage routes the top again in full,
# and the new route moves hold slacks by a few ps. In run 31 the repair
# mended the 7 missing endpoints, and the new route took 3 others from +0.6
# to +0.8 ps down to -0.6 to -0.3 ps. Of the 3,023 endpoints under 20 ps in
# both routes, the largest loss was 3.9 ps and the spread 0.7 ps.
set eco_hold_margin 5

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# global routing: share of each layer's tracks held back for detailed routing
set routing_adjustment 0.25

# Power grid. Bumps of each rail stand bump_pitch apart, and each column of
# 16 um pads has a group of M9 straps under it (offsets from the pad centre).
set bump_pitch 50.0
set m9_width 1.6
set m9_group {-5.0 0.0 5.0}
set m8_width 1.6
set m8_pitch 10.0
set m8_offset 2.0
set m7_width 0.544
set m7_pitch 10.8
set m7_offset 2.0
