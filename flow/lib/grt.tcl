# Global routing stage: congestion, then setup and hold repair at both
# corners on routed wire estimates

source flow/lib/open.tcl
read_stage 5_cts
read_constraints
set_flow_parasitics
set_flow_dont_use
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
pin_access
global_route -congestion_report_file $out/reports/6_grt.congestion.rpt -allow_congestion -verbose

# repair on routed wires, then the changed nets again
# The routed result FIFO write bus came out 27 ps over the kit's 320 ps slew
# limit at the slow corner with repair at placement only, so slew and load
# are repaired here too, with the block's margin for the extracted wires.
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin 10
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# A block may repair setup here to a margin of its own. The hold repair
# below takes some setup back, and extraction moves it again.
if {![info exists grt_setup_margin]} {
    set grt_setup_margin $setup_margin
}
repair_timing -setup -setup_margin $grt_setup_margin

# The block may hold its stream inputs to a larger hold margin, where the
# estimates read their wires slower than extraction does.
if {[info exists port_hold_margin]} {
    set_min_delay $port_hold_margin -from [get_ports $port_hold_inputs]
}
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/6_grt.congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage 6_grt
write_stage 6_grt
