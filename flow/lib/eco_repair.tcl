# ECO repair: the hold and slew misses that the routed database shows on
# its extracted parasitics, repaired on the global-routed database, which the
# ECO stage then routes again in full

source flow/lib/open.tcl

# The routed top's own detailed route did not take a repair. With two changed
# nets it met thousands of markers, lost pin access on untouched scan enable
# pins (DRT-1231) and stayed at 429 markers, most of them on clock nets, for
# 60 iterations, while the same router routes the global-routed database
# clean. So the repair goes into that database, timed on the routed wires'
# parasitics, and the route is made again from it.
read_stage 6_grt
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
# Slew and capacitance are repaired to the misses alone: with the flow's
# margins, one slew pin on the six-lane top brought 215 new cells and 426
# nets to route again. Hold gets the block's ECO margin, since the new route
# moves every hold slack a little.
repair_design -slew_margin 0 -cap_margin 0
repair_timing -hold -hold_margin $eco_hold_margin

# The resizer leaves a slew miss whose fix needs a new wire, such as a BUFx2
# driving a long net into four lanes. The driver of each pin still over the
# limit is sized up two steps.
set buffer_steps {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
report_check_types -max_slew -violators > $out/reports/6_eco.slew.rpt
set channel [open $out/reports/6_eco.slew.rpt]
set drivers [dict create]
foreach line [split [read $channel] \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set pin [get_pins $pin_name]
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
}
close $channel
foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9a-z]+)_(ASAP7_75t_\S+)$} $master -> size flavour]} {
        puts "eco: slew driver $name is a $master, left as it is"
        continue
    }
    set step [lsearch -exact $buffer_steps $size]
    if {$step < 0 || $step + 2 >= [llength $buffer_steps]} {
        puts "eco: slew driver $name is a $master, left as it is"
        continue
    }
    set larger [lindex $buffer_steps [expr {$step + 2}]]_$flavour
    replace_cell $name $larger
    puts "eco: slew driver $name sized up from $master to $larger"
}

# New and resized cells are legalised, a site away from their neighbours;
# every other cell stays where it is.
set locked {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getMaster] [$inst getLocation]]} {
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

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr added
    }
}
puts "eco: $added cells added, [llength $moved] cells placed anew"

global_route -end_incremental -congestion_report_file $out/reports/6_eco.congestion.rpt
write_stage 6_eco_grt
