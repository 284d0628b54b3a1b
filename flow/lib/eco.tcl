# ECO stage: hold and slew leftovers repaired on the routed database with its
# extracted parasitics, the new cells legalised among the routed ones, their
# nets routed again, and filler last

source flow/lib/open.tcl
read_stage 6_route
read_constraints
set_flow_parasitics
set_flow_dont_use
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/6_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/6_route.spef
}
report_stage 6_eco_before

# Filler goes in after the changes. Placed before them it took most of the
# memory of the eight-lane top's incremental route (37 GB for 2.7 million
# instances).
remove_fillers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

# repair
# The resizer reads the extracted parasitics here, so it has no wire model
# for the buffers that it adds (EST-0027) and sizes them by their pins.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $hold_margin

# New and resized cells are legalised; every other cell stays where it is.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# nets whose pins were added, resized or moved lose their wires
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $changed] nets to route again"

global_route -end_incremental -congestion_report_file $out/reports/6_eco.congestion.rpt

# A pin next to a new cell can lose its access points, and the router then
# stops (DRT-1231) on a net that was not changed. Such nets lose their wires
# too and the route is tried again.
for {set round 1} {$round <= 3} {incr round} {
    if {![catch {detailed_route -output_drc $out/reports/6_eco.drc.rpt -verbose 1} message]} {
        break
    }
    if {$round == 3 || ![regexp {DRT-1231} $message]} {
        error "eco: detailed routing failed: $message"
    }
    set stranded {}
    foreach line [split $message \n] {
        if {[regexp {net ([^ ]+)} $line -> name] && [$block findNet $name] ne "NULL"} {
            lappend stranded [$block findNet $name]
        }
    }
    puts "eco: routing round $round stopped on $message; [llength $stranded] nets lose their wires"
    if {![llength $stranded]} {
        error "eco: no net named in the router's message"
    }
    foreach net $stranded {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -start_incremental
    global_route -end_incremental
}

# filler in every row, with each flavour's own beside its cells
set fillers {}
foreach flavour $layout_flavours {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

write_stage 6_eco
