# ksw_top8 ECO repair in place: the hold and slew misses of the routed
# database repaired on it, with only the nets that the repair changed routed
# again (flow/ksw_top8/eco.tcl)

source flow/lib/open.tcl
set from $::env(ECO_FROM)
read_stage $from
read_constraints
set_flow_parasitics
set_flow_dont_use
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $out/$from.spef
}

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
remove_fillers
global_route -start_incremental

# each cell's master, place and nets before the repair
set before [dict create]
foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] $nets]
}

# repair, to the misses alone and with the block's ECO hold margin, as in
# the six-lane top's stage
repair_design -slew_margin 0 -cap_margin 0
repair_timing -hold -hold_margin $eco_hold_margin

# New and resized cells are legalised a site away from their neighbours.
# Every other cell stays where it is.
set locked {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 1] ne [list [$inst getMaster] [$inst getLocation]]} {
        lappend moved $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[llength $moved]} {
    set_placement_padding -instances [get_cells $moved] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Wires go from every net of a new, moved, resized or removed cell, and from
# the nets of pins that the router found no access to in an earlier try
# (ECO_PINS, instance/pin), which it stops on with DRT-1231.
set touched [dict create]
foreach name $moved {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} {
        foreach net_name [lindex $state 2] {
            dict set touched $net_name 1
        }
    }
}
if {[info exists ::env(ECO_PINS)]} {
    foreach pin_name $::env(ECO_PINS) {
        lassign [split $pin_name /] inst_name term_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            continue
        }
        set net [[$inst findITerm $term_name] getNet]
        if {$net ne "NULL"} {
            dict set touched [$net getName] 1
        }
    }
}
set cleared 0
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr added
    }
}
puts "eco: $added cells added, [llength $moved] cells placed anew, wires of $cleared nets removed"
global_route -end_incremental -congestion_report_file $out/reports/6_eco.congestion.rpt

# fill, then the cleared nets routed on the kept wires
set fillers {}
foreach flavour $layout_flavours {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect
detailed_route -output_drc $out/reports/6_eco_route.drc.rpt -output_maze $out/reports/6_eco_route.maze.log \
    -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $out/reports/6_eco_route.antenna.rpt
write_stage 6_eco_route
