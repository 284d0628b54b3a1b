# Lane partition settings, read by synthesis and by every layout stage

set design ksw_lane
set clock_port core_clk
set clock_period_ps 1000

# Logic mapping target, in ps. The mapper sees neither the 30 ps of clock
# uncertainty, the 5% late derate (about 50), a scan flop's clock-to-output
# and setup (about 105) nor the wires, so it gets 800 of the 1,000.
set synth_delay_target_ps 800
set macros {fakeram_256x64 fakeregfile_128x64}

# cell flavours, the first one for flops, ties and taps
set vt_flavours {L}

# flavours that only cells instantiated in the RTL use (the clock gate)
set fixed_flavours {R}

# Flavours that timing repair may swap in after synthesis. The specification
# allows SLVT on at most 28% of the cells; each stage reports the share.
set repair_flavours {SL}

# Outline, die equal to core, at 52% utilization and 1.5:1, rounded up to
# whole rows of 0.27 um and sites of 0.054 um. The routed lane at freeze had
# 7,743 um2 of cells, 80 um2 of taps and 1,966 um2 of memories. Ordering the
# scan chains by clock leaf (clock.tcl) took 179 um2 of hold buffers out at
# the tree stage, so we plan 7,564 um2 of cells, which gives 3,090 sites by
# 412 rows (166.86 x 111.24 um).
set site asap7sc7p5t
set cell_area_estimate 7564.0
set tap_area_estimate 80.0
set macro_area [expr {2 * 16.72 * 42.0 + 2 * 8.36 * 33.6}]
set target_utilization 0.52
set target_aspect_ratio 1.5
set core_area [expr {($cell_area_estimate + $tap_area_estimate + $macro_area) / $target_utilization}]
set core_rows [expr {int(ceil(sqrt($core_area / $target_aspect_ratio) / 0.27 - 1e-6))}]
set core_sites [expr {int(ceil($target_aspect_ratio * $core_rows * 0.27 / 0.054 - 1e-6))}]
set outline [list 0 0 [expr {$core_sites * 0.054}] [expr {$core_rows * 0.27}]]

# rows kept clear beside and above or below each memory
set macro_halo_x 5.0
set macro_halo_y 2.0

# power straps, which pin placement avoids as well
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# west edge pins by interface, from south to north
set pin_groups {
    command    {core_rst_n cmd_valid cmd_down cmd_first cmd_pair*}
    digit      {cmd_digit*}
    lead       {lead_valid lead_coef* lead_out_*}
    correction {corr_data*}
    config     {lead_lane cfg_*}
    key        {key_*}
    result     {result_*}
    scan       {scan_en test_mode scan_in* scan_out*}
}

# routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# scan, from the scan insertion scripts when present
set scan_chains 4
set free_test_ports {scan_en test_mode}
set scan_swap_script flow/dft/scan_swap.tcl
set scan_stitch_script flow/dft/scan_stitch.tcl

# placement density: at least this, and at least the rows' fill plus the margin
set place_density 0.60
set place_density_margin 0.10

# repair margins after the tree, in ps
set setup_margin 0
set hold_margin 10

# slew margin of the repair at global routing, percent
set slew_margin 10

# global routing: share of each layer's tracks held back for detailed routing
set routing_adjustment 0.25
