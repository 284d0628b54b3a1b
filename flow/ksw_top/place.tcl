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

# units drawn to the middle of the spine, where the block's settings name them
if {[info exists middle_units]} {
    source flow/ksw_top/middle_units.tcl
    set middle_registers [middle_units_fix]
    global_placement -timing_driven -density $density
    middle_units_release $middle_registers
}

# result edge slices beside their ports
source flow/ksw_top/result_edge.tcl

# scan chains by location
if {[file exists $scan_stitch_script]} {
    source $scan_stitch_script
} else {
    puts "no scan stitching: $scan_stitch_script not present"
}

# Correction broadcast
# Each correction bit runs from the correction register to one row register
# in every lane row. On the routed eight-lane top 18 of these nets, about
# 300 um long, missed the slew limit at the slow corner, so the registers of
# each row get a buffer of their own beside them, and repair sees short
# branches to size.
set row_loads {}
foreach net [$block getNets] {
    if {![regexp {^u_bcast\.g_row\\?\[([0-9]+)\\?\]\.corr_clk$} [$net getName] -> row]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            set data [$inst findITerm D]
            dict lappend row_loads [[$data getNet] getName] $row $data
        }
    }
}
set row_master [[ord::get_db] findMaster $row_buffer]
set row_buffers 0
dict for {name loads} $row_loads {
    set by_row {}
    foreach {row iterm} $loads {
        dict lappend by_row $row $iterm
    }
    if {[dict size $by_row] < 2} {
        continue
    }
    set net [$block findNet $name]
    dict for {row iterms} $by_row {
        set x 0
        set y 0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] inst_x inst_y
            incr x $inst_x
            incr y $inst_y
        }
        incr row_buffers
        set buffer [odb::dbInst_create $block $row_master corr_row_buffer_$row_buffers]
        set output [odb::dbNet_create $block corr_row_buffer_${row_buffers}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $output
        }
        $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
        $buffer setPlacementStatus PLACED
    }
}
global_connect
puts "correction broadcast: $row_buffers row buffers on [dict size $row_loads] nets"

# electrical and setup repair
estimate_parasitics -placement
buffer_ports
repair_design
# A failed legalisation leaves its database for diagnosis.
if {[catch {detailed_placement} message]} {
    write_db $out/4_place_failed.odb
    error $message
}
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
