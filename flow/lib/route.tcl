# Detailed routing stage: filler in every row, wires, antennas

source flow/lib/open.tcl

# The ECO stage routes its repaired database with this script too.
if {[info exists ::env(ROUTE_FROM)]} {
    set route_from $::env(ROUTE_FROM)
    set route_to $::env(ROUTE_TO)
} else {
    set route_from 6_grt
    set route_to 6_route
}
read_stage $route_from

# Fill every row before the wires, since filler placed later can break
# spacing to them. Fillers carry only the rails, and each flavour needs its
# own beside its cells.
set fillers {}
foreach flavour $layout_flavours {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $out/reports/$route_to.drc.rpt -output_maze $out/reports/$route_to.maze.log \
    -drc_report_iter_step 5 -verbose 1

# The technology LEF has no antenna rules, so this check finds nothing. It
# runs for the record.
check_antennas -report_file $out/reports/$route_to.antenna.rpt

write_stage $route_to
