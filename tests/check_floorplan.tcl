# Holds a lane database to its floorplan and scan targets.
# Run as: CHECK_DB=build/ksw_lane/4_place.odb openroad -no_init -exit tests/check_floorplan.tcl

set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "ksw_lane"}]
source flow/$block_name/setup.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set misses 0
proc item {ok text} {
    global misses
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "MISS  $text"
        incr misses
    }
}
proc note {text} {
    puts "note  $text"
}
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}
proc near {a b {tolerance 0.0015}} {
    return [expr {abs($a - $b) <= $tolerance}]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set width [um [$die dx]]
set height [um [$die dy]]
item [expr {$die_box eq $core_box}] "die equals core: die $die_box, core $core_box"
set same 1
foreach a $die_box b $outline {
    set same [expr {$same && [near $a $b]}]
}
item $same "outline is the setting's [lrange $outline 2 3] um: $width x $height"
set ratio [expr {$width / $height}]
item [expr {abs($ratio - $target_aspect_ratio) <= 0.01 * $target_aspect_ratio}] \
    [format "aspect ratio %.3f:1, target %.1f:1" $ratio $target_aspect_ratio]

# utilization
set cell_area 0.0
set macro_area 0.0
set taps {}
set cells {}
set macro_insts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macro_insts $inst
        continue
    }

    # filler fills every row of a routed block and is no utilization
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        lappend taps $inst
    } else {
        lappend cells $inst
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set text [format "utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2), target %.0f +-1 point when routed" \
    $utilization $cell_area $macro_area $core_area [expr {100 * $target_utilization}]]
if {$routed} {
    item [expr {abs($utilization - 100 * $target_utilization) <= 1.0}] $text
} else {
    note "$text; reported only before routing"
}

# memories
proc macros_of {master} {
    global macro_insts
    set found {}
    foreach inst $macro_insts {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return $found
}
proc box_of {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set die_xmax [lindex $die_box 2]
set die_ymax [lindex $die_box 3]

set banks [macros_of fakeram_256x64]
item [expr {[llength $banks] == 2}] "two key banks (fakeram_256x64): [llength $banks] found"
if {[llength $banks] == 2} {
    set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
    lassign $banks west east
    lassign [box_of $west] west_x0 west_y0 west_x1 west_y1
    lassign [box_of $east] east_x0 east_y0 east_x1 east_y1
    item [expr {[near $west_y1 $die_ymax 0.05] && [near $east_y1 $die_ymax 0.05]}] \
        "key banks at the north edge: tops at $west_y1 and $east_y1, die top $die_ymax"
    item [expr {[near $west_y0 $east_y0]}] "key banks side by side: bottoms at $west_y0 and $east_y0"
    item [expr {[$west getOrient] in {MY R180} && [$east getOrient] in {R0 MX}}] \
        "key bank pin edges face each other: west [$west getName] [$west getOrient], east [$east getName] [$east getOrient]"
    set column [expr {$east_x0 - $west_x1}]
    item [expr {abs($column - 10.0) <= 0.5}] [format "key bank pin column %.3f um wide, planned 10" $column]
}

set accumulators [macros_of fakeregfile_128x64]
item [expr {[llength $accumulators] == 2}] "two accumulators (fakeregfile_128x64): [llength $accumulators] found"
foreach inst $accumulators {
    lassign [box_of $inst] x0 y0 x1 y1
    item [expr {[near $x1 $die_xmax] && [$inst getOrient] in {R0 MX}}] \
        "accumulator [$inst getName] at the east edge with pins west: x $x0 to $x1, [$inst getOrient]"
}

set grid [um [$tech getManufacturingGrid]]
foreach inst $macro_insts {
    lassign [box_of $inst] x0 y0 x1 y1
    set on_grid [expr {[near [expr {round($x0 / $grid) * $grid}] $x0 1e-6] && [near [expr {round($y0 / $grid) * $grid}] $y0 1e-6]}]
    set inside [expr {$x0 >= [lindex $die_box 0] && $y0 >= [lindex $die_box 1] && $x1 <= $die_xmax && $y1 <= $die_ymax}]
    item [expr {$on_grid && $inside && [$inst isFixed]}] "macro [$inst getName] fixed, inside the die, on the $grid um grid: $x0 $y0"
}

# keep-outs
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-4 && $bx0 < $ax1 - 1e-4 && $ay0 < $by1 - 1e-4 && $by0 < $ay1 - 1e-4}]
}
set keepouts {}
foreach inst $macro_insts {
    lassign [box_of $inst] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $macro_halo_x}] [expr {$y0 - $macro_halo_y}] \
        [expr {$x1 + $macro_halo_x}] [expr {$y1 + $macro_halo_y}]]
}
set row_hits 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    foreach keepout $keepouts {
        incr row_hits [overlaps $row_box $keepout]
    }
}
set cell_hits 0
foreach inst [concat $cells $taps] {
    if {![$inst isPlaced]} {
        continue
    }
    set inst_box [box_of $inst]
    foreach keepout $keepouts {
        incr cell_hits [overlaps $inst_box $keepout]
    }
}
item [expr {$row_hits == 0 && $cell_hits == 0}] \
    "keep-outs of $macro_halo_x um beside and $macro_halo_y um above and below each macro: $row_hits rows and $cell_hits cells inside"

# taps
# Every placed cell has a tap in its row within 30 um (ASAP7).
set tap_x [dict create]
foreach tap $taps {
    lassign [box_of $tap] x0 y0 x1 y1
    dict lappend tap_x [format %.3f $y0] [expr {($x0 + $x1) / 2}]
}
set far 0
set placed 0
foreach inst $cells {
    if {![$inst isPlaced]} {
        continue
    }
    incr placed
    lassign [box_of $inst] x0 y0 x1 y1
    set key [format %.3f $y0]
    if {![dict exists $tap_x $key]} {
        incr far
        continue
    }
    set centre [expr {($x0 + $x1) / 2}]
    set nearest 1e9
    foreach x [dict get $tap_x $key] {
        set nearest [expr {min($nearest, abs($x - $centre))}]
    }
    if {$nearest > 30.0} {
        incr far
    }
}
item [expr {[llength $taps] > 0 && $far == 0}] "taps: [llength $taps], placed cells beyond 30 um of a tap in their row: $far of $placed"

# pins
set west [lindex $die_box 0]
set off_edge {}
set off_track {}
set high_layer {}
set pin_y [dict create]
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend off_edge "$name (unplaced)"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x0 [um [$box xMin]]
            set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
            if {![near $x0 $west]} {
                lappend off_edge $name
            }
            set pitch [dict get {M4 0.048 M6 0.064} $layer]
            set offset [dict get {M4 0.012 M6 0.016} $layer]
            if {$layer ni {M4 M6} || ![near [expr {$offset + round(($y - $offset) / $pitch) * $pitch}] $y 1e-4]} {
                lappend off_track "$name $layer $y"
            }
            dict set pin_y $name $y
        }
    }
}
item [expr {[llength $off_edge] == 0}] "all $signal_pins signal pins on the west edge: [llength $off_edge] elsewhere [lrange $off_edge 0 4]"
item [expr {[llength $off_track] == 0}] "signal pins on M4 or M6 tracks of the 0.192 um common grid: [llength $off_track] off [lrange $off_track 0 2]"

# The router found no way into an M6 pin at the die corner.
set near_corner {}
dict for {name y} $pin_y {
    if {$y < 1.0 || $y > $height - 1.0} {
        lappend near_corner "$name $y"
    }
}
item [expr {[llength $near_corner] == 0}] "signal pins at least 1 um from the south and north edges: [llength $near_corner] closer [lrange $near_corner 0 2]"

if {[dict exists $pin_y $clock_port]} {
    set clock_y [dict get $pin_y $clock_port]
    item [expr {abs($clock_y - $height / 2) <= 1.0}] "clock pin $clock_port at the middle of the west edge: y $clock_y"
} else {
    item 0 "clock pin $clock_port placed"
}

# pin order by interface
set previous_top -1
set order_ok 1
set spans {}
foreach {group patterns} $pin_groups {
    set ys {}
    foreach name [dict keys $pin_y] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend ys [dict get $pin_y $name]
                break
            }
        }
    }
    if {[llength $ys] == 0} {
        continue
    }
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    if {$low < $previous_top} {
        set order_ok 0
    }
    set previous_top $high
    lappend spans [format "%s %.1f-%.1f" $group $low $high]
}
item $order_ok "pins grouped by interface from south to north: [join $spans {, }]"

# supply pins and grid
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set layers {}
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    set layers [lsort -unique $layers]
    item [expr {$layers eq "M6"}] "$net_name pins on M6: [expr {$layers eq {} ? {none} : $layers}]"
}
foreach inst $macro_insts {
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        set iterm [$inst findITerm $net_name]
        set connected [expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net_name}]
        set vias 0
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
            foreach swire [$net getSWires] {
                foreach wire_box [$swire getWires] {
                    if {[$wire_box isVia] && [$wire_box xMin] >= [$box xMin] && [$wire_box xMax] <= [$box xMax] &&
                        [$wire_box yMin] >= [$box yMin] && [$wire_box yMax] <= [$box yMax]} {
                        incr vias
                    }
                }
            }
        }
        item [expr {$connected && $vias > 0}] "[$inst getName] $net_name pin on net $net_name with $vias grid vias over the macro"
    }
}

# routing layers
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire_box [$swire getWires] {
            set layer [$wire_box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend high "[$net getName] [$layer getName]"
            }
        }
    }
}

# Routed wires are not open to Tcl shape by shape, so they are read from a
# DEF of the database.
if {$routed} {
    set def_path [file join [file dirname $::env(CHECK_DB)] check_floorplan.def]
    write_def $def_path
    set def [open $def_path]
    set in_nets 0
    while {[gets $def line] >= 0} {
        if {[regexp {^NETS } $line]} {
            set in_nets 1
        } elseif {[regexp {^END NETS} $line]} {
            set in_nets 0
        } elseif {$in_nets} {
            foreach {match layer_name} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER) (\S+)} $line] {
                set layer [$tech findLayer $layer_name]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                    lappend high "net wire $layer_name"
                }
            }
        }
    }
    close $def
    file delete $def_path
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high "[$bterm getName] pin"
            }
        }
    }
}
item [expr {$max_routing_layer eq "M6" && [llength $high] == 0}] \
    "routing layers up to $max_routing_layer (setting $min_routing_layer-$max_routing_layer): [llength $high] shapes above [lrange [lsort -unique $high] 0 3]"

# scan chains
# Each chain is traced from its scan_in port to a scan_out port, from one scan
# flop's QN to the next one's SI, through buffers and inverters only.
proc next_in_chain {net depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" &&
            [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            return [list flop [$iterm getInst]]
        }
    }
    if {$depth == 0} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL"} {
                set found [next_in_chain [$output getNet] [expr {$depth - 1}]]
                if {$found ne {}} {
                    return $found
                }
            }
        }
    }
    return {}
}
proc chain_from {bterm} {
    set net [$bterm getNet]
    set flops 0
    while {$net ne "NULL" && $flops <= 100000} {
        set found [next_in_chain $net 16]
        if {$found eq {}} {
            break
        }
        lassign $found kind object
        if {$kind eq "port"} {
            return [list $object $flops]
        }
        incr flops
        set net [[$object findITerm QN] getNet]
    }
    return [list {} $flops]
}
if {[file exists $scan_swap_script]} {
    set chains {}
    set chain_text {}
    foreach bterm [$block getBTerms] {
        if {[string match scan_in* [$bterm getName]]} {
            lassign [chain_from $bterm] end flops
            if {$end ne ""} {
                lappend chains $end
                lappend chain_text "[$bterm getName]->$end $flops"
            }
        }
    }
    item [expr {[llength $chains] == $scan_chains}] "scan chains: [llength $chains] of $scan_chains traced: [join $chain_text {, }]"
} else {
    note "scan chains not checked: $scan_swap_script is not present"
}

puts [expr {$misses == 0 ? "check_floorplan: all items met" : "check_floorplan: $misses items missed"}]
exit [expr {$misses == 0 ? 0 : 1}]
