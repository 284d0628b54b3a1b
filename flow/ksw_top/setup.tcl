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

set site asap7sc7p5t
set tap_distance 25

# Floorplan. The lane origins sit on the common period of the M4 and M6
# tracks (0.048 and 0.064 um), so lane pins land on the top's tracks. The
# core margin is 37 rows, on both the site and the row grid.
set track_period 0.192
set core_margin 9.99
set channel_limit 12.0
set spine_min_width 124.4
set lane_halo 1.08
set clock_band 4.32
set row_min_width 5.0
set pin_length 0.5

# placement density: at least this, and at least the rows' fill plus the margin
set place_density 0.60
set place_density_margin 0.10

# Scan: four chains on core_clk and one on apb_clk, on the scan port bits
# that the lanes leave free.
set scan_chains {core_clk 4 apb_clk 1}
set scan_swap_script flow/dft/scan_swap.tcl
set scan_stitch_script flow/dft/scan_stitch.tcl

# Clock trunk: repeaters of the root buffer's size at most this far apart
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_repeat_distance 70.0

# repair margins after the tree, ps
set setup_margin 0
set hold_margin 10

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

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
