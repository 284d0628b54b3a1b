name,figure,value
ksw_lane,bench_digit_tile_cycles,256
ksw_lane,bench_tile_cycles,3098
ksw_lane,cell_area_um2,7539.41
ksw_lane,core_area_um2,18561.5
ksw_lane,die_area_um2,18561.5
ksw_lane,excepted_endpoints,0
ksw_lane,exceptions,4
ksw_lane,hold_slack_ns,0.008198
ksw_lane,period_ns,1
ksw_lane,power_mw,50.4997
ksw_lane,setup_slack_ns,0.004403
ksw_lane,synth_cells,53204
ksw_lane,timed_endpoints,23474
ksw_lane,wire_length_um,272331
ksw_top,bench_digit_tile_cycles,256
ksw_top,bench_tile_cycles,3098
ksw_top,cell_area_um2,6108.76
ksw_top,core_area_um2,140648
ksw_top,die_area_um2,156033
ksw_top,excepted_endpoints,590
ksw_top,exceptions,11
ksw_top,hold_slack_ns,0.004796
ksw_top,max_delays_ns,1
ksw_top,period_ns,1
ksw_top,power_mw,315.33
ksw_top,setup_slack_ns,0.015186
ksw_top,synth_cells,31312
ksw_top,timed_endpoints,30091
ksw_top,wire_length_um,407800
