# Clock tree stage: tree, port budgets from the built tree, setup and hold
# repair at both corners, legal placement

source flow/lib/open.tcl
read_stage 4_place
read_constraints
set_flow_parasitics
set_flow_dont_use

# the block's tree, built by its own script
source flow/$block/clock.tcl
set_propagated_clock [all_clocks]
detailed_placement

# Port delays count from the tree's mean register arrival once it is built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -setup > $out/reports/5_cts.skew.rpt
report_clock_latency -include_internal_latency > $out/reports/5_cts.latency.rpt
report_stage 5_cts
write_stage 5_cts
