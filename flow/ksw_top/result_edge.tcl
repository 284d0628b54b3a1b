# Result edge slices, moved after global placement
# The global placer leaves each lane's east edge slice deep in the spine,
# about 300 um from its ports, which the output budget does not cover. Its
# flops and clock gates go to the east side of the spine, level with their
# ports in the east channels (data bit i level with result_data bit i,
# control with result_valid), and the logic that only they read goes with
# them. From there only the port wires run east through the channel. With
# the slices in the channels themselves, a channel of 11.93 um held about 350
# wires and a dense cluster of cells at its east end, and global routing
# overflowed by 155,600 over the east lanes. Timing repair, which runs after
# this script, buffers the port wires.
proc port_location {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "place: no port $name"
    }
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the spine's east side, outside the east lanes' halo
set block [ord::get_db_block]
set edge_x [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
        set edge_x [expr {min($edge_x, [[$inst getBBox] xMin])}]
    }
}
set edge_x [expr {$edge_x - [ord::microns_to_dbu [expr {$lane_halo + 1.0}]]}]
set edge_step [ord::microns_to_dbu 1.5]
set moved [dict create]
# Instance names keep the netlist's escapes (g_result\[0\]...).
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^g_result\[([0-9]+)\]\.u_result\.u_edge_slice\.} $name -> lane]} {
        continue
    }
    # Gates named by their unit (the eight-lane netlist's _N_) follow the
    # registers below, as unnamed gates do.
    if {[regexp {\._[0-9]+_$} $name]} {
        continue
    }
    if {[regexp {\.(out|skid)_data\[([0-9]+)\]} $name -> kind bit]} {
        set port result_data\[[expr {64 * $lane + $bit}]\]
    } else {
        set port result_valid\[$lane\]
    }
    dict lappend moved $port $inst
}
if {[dict size $moved] == 0} {
    error "place: no result edge slice found"
}

# Single-fanout logic in front of each moved cell follows it, up to the
# registers and ports that feed it.
proc fanin_logic {inst depth} {
    if {$depth == 0} {
        return {}
    }
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
            continue
        }
        set loads 0
        set driver NULL
        foreach net_iterm [$net getITerms] {
            if {[$net_iterm isOutputSignal]} {
                set driver [$net_iterm getInst]
            } else {
                incr loads
            }
        }
        if {$driver eq "NULL" || $loads > 1} {
            continue
        }
        set master [$driver getMaster]
        if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]
            || [$driver getPlacementStatus] ni {PLACED}} {
            continue
        }
        lappend found $driver {*}[fanin_logic $driver [expr {$depth - 1}]]
    }
    return $found
}

# Buffers and inverters that the moved cells drive follow them too, so that
# none is left behind in the spine on the way to the port.
proc fanout_chain {inst depth} {
    if {$depth == 0} {
        return {}
    }
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set next [$load getInst]
            if {[$load isOutputSignal] || [$next getPlacementStatus] ni {PLACED}
                || ![regexp {^(BUF|INV)x} [[$next getMaster] getName]]} {
                continue
            }
            lappend found $next {*}[fanout_chain $next [expr {$depth - 1}]]
        }
    }
    return $found
}

# Logic whose loads have all moved follows them as well (the slice's ready
# and load enables, which the result_ready port feeds), until none is left.
proc moved_loads_only {inst members} {
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            if {![dict exists $members [$load getInst]]} {
                return 0
            }
            incr loads
        }
    }
    expr {$loads > 0}
}

set members [dict create]
dict for {port insts} $moved {
    foreach inst $insts {
        foreach member [concat [list $inst] [fanin_logic $inst 3] [fanout_chain $inst 6]] {
            if {![dict exists $members $member]} {
                dict set members $member $port
            }
        }
    }
}
set growing 1
while {$growing} {
    set growing 0
    dict for {member port} $members {
        foreach iterm [$member getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
                continue
            }
            foreach driver_iterm [[$iterm getNet] getITerms] {
                if {![$driver_iterm isOutputSignal]} {
                    continue
                }
                set driver [$driver_iterm getInst]
                set master [$driver getMaster]
                if {[dict exists $members $driver] || [$master isSequential] || [$master isBlock]
                    || [$driver getPlacementStatus] ni {PLACED} || ![moved_loads_only $driver $members]} {
                    continue
                }
                dict set members $driver $port
                set growing 1
            }
        }
    }
}

# The slices of a channel are spread over result_spread times its height
# along the spine's east side. Within the channel's own height, the 1,300
# cells of a channel's three slices overflowed global routing at the
# channel's mouth on the six-lane top, whose spine is 41 um wide.
set east_lanes [lsort -integer -index 1 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "R0"} continue
    list $inst [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}]]
set channel_centres {}
foreach lower [lrange $east_lanes 0 end-1] upper [lrange $east_lanes 1 end] {
    lappend channel_centres [expr {([lindex $lower 2] + [lindex $upper 1]) / 2}]
}
proc spread_y {port_y} {
    global channel_centres result_spread
    set centre [lindex $channel_centres 0]
    foreach candidate $channel_centres {
        if {abs($port_y - $candidate) < abs($port_y - $centre)} {
            set centre $candidate
        }
    }
    expr {int($centre + ($port_y - $centre) * $result_spread)}
}

set placed 0
set next_x [dict create]
dict for {member port} $members {
    lassign [port_location $port] port_x port_y
    if {![dict exists $next_x $port]} {
        dict set next_x $port $edge_x
    }
    set x [dict get $next_x $port]
    $member setLocation [expr {$x - [[$member getMaster] getWidth]}] [spread_y $port_y]
    dict set next_x $port [expr {$x - $edge_step}]
    incr placed
}
puts "place: $placed cells of the result edge slices moved beside their ports"

