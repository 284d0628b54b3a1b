# ksw_top8 global routing stage, second session: setup and hold repaired on
# the routes of the balanced leaves (flow/ksw_top8/grt.tcl), as the stage of
# every block repairs them (flow/lib/grt.tcl)

source flow/lib/open.tcl
read_stage 6_grt_balance
read_constraints
set_flow_parasitics
set_flow_dont_use
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing -setup -setup_margin $grt_setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/6_grt.congestion_balance.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage 6_grt
write_stage 6_grt
