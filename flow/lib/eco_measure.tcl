# Misses of a routed stage on its extracted parasitics, for the ECO stage

source flow/lib/open.tcl
set stage $::env(MEASURE_STAGE)
read_stage $stage
read_constraints
set_flow_parasitics
set_flow_dont_use
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $out/$stage.spef
}
report_stage $stage

set setup_misses [sta::endpoint_violation_count max]
set hold_misses [sta::endpoint_violation_count min]
set slew_misses [sta::max_slew_violation_count]
puts "eco: $stage misses setup at $setup_misses endpoints, hold at $hold_misses, slew at $slew_misses pins"
set channel [open $out/reports/$stage.misses w]
puts $channel "$setup_misses $hold_misses $slew_misses"
close $channel
