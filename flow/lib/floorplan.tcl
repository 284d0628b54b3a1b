# Floorplan stage: netlist, outline, memories, pins, taps, scan flops

source flow/lib/open.tcl
read_physical_views

read_verilog $out/1_synth.v
link_design $design
read_constraints

source flow/$block/floorplan.tcl

# one tie cell for each load
foreach {cell port} [list TIELOx1_ASAP7_75t_$main_flavour L TIEHIx1_ASAP7_75t_$main_flavour H] {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}

# scan flop swap
if {[file exists $scan_swap_script]} {
    source $scan_swap_script
} else {
    puts "no scan flop swap: $scan_swap_script not present"
}

write_stage 2_floorplan
