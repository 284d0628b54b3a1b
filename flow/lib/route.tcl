# Detailed routing stage: filler in every row, wires, antennas

source flow/lib/open.tcl
read_stage 6_grt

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
detailed_route -output_drc $out/reports/6_route.drc.rpt -output_maze $out/reports/6_route.maze.log \
    -drc_report_iter_step 5 -verbose 1

# The technology LEF has no antenna rules, so this check finds nothing. It
# runs for the record.
check_antennas -report_file $out/reports/6_route.antenna.rpt

write_stage 6_route
