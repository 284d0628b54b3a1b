# ECO stage: the hold and slew misses of the routed database, measured on its
# extracted parasitics, repaired by flow/lib/eco_repair.tcl

source flow/lib/open.tcl

# parasitics of the routed wires, from a session of their own
set ::env(EXTRACT_STAGE) 6_route
exec openroad -no_init -exit -threads $::env(THREADS) flow/lib/extract.tcl >@ stdout 2>@ stderr

read_stage 6_route
read_constraints
set_flow_parasitics
set_flow_dont_use
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

foreach corner {slow fast} {
    read_spef -corner $corner $out/6_route.spef
}
report_stage 6_eco_before

# Only misses call for the stage: with none, the routed database goes on as
# it is.
set hold_misses [sta::endpoint_violation_count min]
set slew_misses [sta::max_slew_violation_count]
puts "eco: $hold_misses hold endpoints and $slew_misses slew pins missed"
# A copy keeps its source's date, so it is dated anew: make would otherwise
# take the stage for undone.
proc pass_on {} {
    global out
    file copy -force $out/6_route.odb $out/6_eco.odb
    file mtime $out/6_eco.odb [clock seconds]
}

if {$hold_misses == 0 && $slew_misses == 0} {
    pass_on
    exit
}

# The repair and its routing run in a session of their own. Where that
# session fails, the routed database goes on unchanged and sign-off judges
# the misses listed above.
if {[catch {exec openroad -no_init -exit -threads $::env(THREADS) flow/lib/eco_repair.tcl >@ stdout 2>@ stderr} message]} {
    puts "eco: the repair session failed ($message); the routed database goes on unchanged"
    pass_on
}

