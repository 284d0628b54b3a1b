# ECO repair: hold and slew leftovers repaired on the routed database with
# its extracted parasitics, the new cells legalised among the routed ones and
# their nets routed again

source flow/lib/open.tcl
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
# It works to the misses alone: with the flow's margins, one slew pin on the
# six-lane top brought 215 new cells and 426 nets to route again.
repair_design -slew_margin 0 -cap_margin 0
repair_timing -hold -hold_margin 0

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

# New and resized cells are legalised, a site away from their neighbours so
# that no existing pin loses its access points; every other cell stays where
# it is.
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

# Only the fillers beside new and resized cells go. With every filler taken
# out and put back, the reroute of two changed nets on the six-lane top met
# 1,489 markers across the die and stopped on DRT-1231 at an untouched pin.
set reach [ord::microns_to_dbu $eco_filler_reach]
set areas {}
foreach name $moved {
    set box [[$block findInst $name] getBBox]
    lappend areas [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
}
set removed [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        continue
    }
    set box [$inst getBBox]
    foreach area $areas {
        lassign $area x_low y_low x_high y_high
        if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
            dict set removed $inst 1
            break
        }
    }
}
set locked [lmap inst $locked {
    if {[dict exists $removed $inst]} {
        continue
    }
    set inst
}]
foreach inst [dict keys $removed] {
    odb::dbInst_destroy $inst
}
puts "eco: [dict size $removed] fillers taken out beside [llength $moved] new or resized cells"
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

# Filler goes back in before the wires, as in the routing stage.
set fillers {}
foreach flavour $layout_flavours {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

# A pin next to a new cell can lose its access points, and the router then
# stops (DRT-1231) on a net that was not changed, such as the scan enable.
# The nets of the pins that the router names lose their wires too, and the
# route is tried again.
proc route_once {} {
    global out
    detailed_route -output_drc $out/reports/6_eco.drc.rpt -verbose 1
}

for {set round 1} {$round <= 4} {incr round} {
    set route_log $out/reports/6_eco.route_$round.log
    if {![catch {tee -file $route_log route_once} message]} {
        break
    }
    if {$round == 4 || ![regexp {DRT-1231} $message]} {
        error "eco: detailed routing failed: $message"
    }
    set channel [open $route_log]
    set text [read $channel]
    close $channel
    set stranded [dict create]
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "eco: the router names pin $pin, whose instance is not in the block"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        dict set stranded [$net getName] $net
    }
    puts "eco: routing round $round stopped on DRT-1231; [dict size $stranded] nets lose their wires"
    if {![dict size $stranded]} {
        error "eco: no pin named in the router's messages"
    }
    dict for {name net} $stranded {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -start_incremental
    global_route -end_incremental
}

# A repair that the router leaves with violations is not taken. On the
# six-lane top the reroute of the scan enable net and 531 changed nets ended
# with 768 markers after 64 iterations.
set channel [open $out/reports/6_eco.drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
if {$markers > 0} {
    error "eco: the router left $markers violations"
}

write_stage 6_eco
