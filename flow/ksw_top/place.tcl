# ksw_top placement: timing-driven global placement, the result ports' edge
# slices moved beside their pins, scan stitching, repair, detailed placement

source flow/lib/open.tcl
read_stage 3_pdn
read_constraints
set_flow_parasitics
set_flow_dont_use

# The density target follows the cell area: the placer spreads cells no
# thinner than the rows are filled, plus a margin for repair.
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set density [expr {max($place_density, $cell_area / $row_area + $place_density_margin)}]
puts [format "cells %.0f um2 in %.0f um2 of rows (%.1f%%), placement density %.2f" \
    $cell_area $row_area [expr {100 * $cell_area / $row_area}] $density]

global_placement -timing_driven -density $density

# result edge slices beside their ports
source flow/ksw_top/result_edge.tcl

# scan chains by location
if {[file exists $scan_stitch_script]} {
    source $scan_stitch_script
} else {
    puts "no scan stitching: $scan_stitch_script not present"
}

# electrical and setup repair
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
# Setup repair at placement, bounded in passes so that the stage keeps its
# run time; the tree and routing stages repair again.
repair_timing -setup -setup_margin $setup_margin -max_passes 10

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

estimate_parasitics -placement
report_stage 4_place
write_stage 4_place

# layout picture without the power grid, drawn without a display
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $out/4_place.png
