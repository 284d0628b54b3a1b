# Final stage: database, DEF, netlist, extracted parasitics and picture of
# the routed block

source flow/lib/open.tcl
if {[info exists eco_stage] && $eco_stage} {
    read_stage 6_eco
} else {
    read_stage 6_route
}
global_connect
check_placement -verbose

# database and DEF before extraction, which drops the router's patches
write_stage 6_final
write_def $out/6_final.def
set physical_only {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
        lappend physical_only $master
    }
}
write_verilog -remove_cells $physical_only $out/6_final.v

# one set of extraction rules serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/6_final.spef
if {![file exists $out/6_final.spef]} {
    error "no parasitics extracted: the block is not routed"
}
file delete -force $design.totCap

# layout picture without the power grid, drawn without a display
save_image -resolution 0.08 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $out/6_final.png
