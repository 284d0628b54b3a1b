# Global routing stage: congestion, and timing on routed wire estimates

source flow/lib/open.tcl
read_stage 5_cts
read_constraints
set_flow_parasitics
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $out/reports/6_grt.congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_stage 6_grt
write_stage 6_grt
