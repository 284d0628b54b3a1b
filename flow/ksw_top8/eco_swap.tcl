# ksw_top8 ECO by flavour: the cells on each hold-missing path take the next
# slower threshold voltage (flow/ksw_top8/eco.tcl)
#
# The kit's flavours of one cell share their layout, pins and footprint, so a
# swap leaves every wire where it is and needs no routing. SLVT goes to LVT
# and LVT to RVT, which otherwise serves only the RTL's clock gates. A swap
# is undone where it takes a path through the cell under the setup margin or
# adds a slew miss.

source flow/lib/open.tcl
set from $::env(SWAP_FROM)
read_stage $from
read_constraints
set_flow_parasitics
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $out/$from.spef
}

# the next slower flavour of a combinational cell, or nothing
proc slower_cell {name} {
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $name]} {
        return ""
    }
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base flavour]} {
        return ""
    }
    set next [dict get {SL L L R} $flavour]
    set cells [get_lib_cells -quiet */${base}_ASAP7_75t_$next]
    if {![llength $cells]} {
        return ""
    }
    return [lindex $cells 0]
}

proc cell_ref {inst} {
    return [get_property $inst ref_name]
}

proc setup_slack_through {pin} {
    set ends [find_timing_paths -path_delay max -corner slow -through $pin]
    if {![llength $ends]} {
        return 1e9
    }
    return [get_property [lindex $ends 0] slack]
}

proc routed_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            incr count
        }
    }
    return $count
}
set routed [routed_nets]

set slew_misses [sta::max_slew_violation_count]
set swaps 0
set tried [dict create]
for {set round 1} {$round <= 4} {incr round} {
    # Paths go stale once a cell changes, so each round first notes the
    # endpoints and the cells driving their data paths.
    set drivers [dict create]
    foreach end [find_timing_paths -path_delay min -corner fast -slack_max $eco_hold_margin \
                     -group_path_count 1000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $end endpoint]]
        set pins {}
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && [get_full_name [$pin instance]] ne ""} {
                lappend pins $pin
            }
        }
        dict set drivers $endpoint $pins
    }

    set changed 0
    dict for {endpoint pins} $drivers {
        if {[dict exists $tried $endpoint]} {
            continue
        }
        set done {}
        foreach pin $pins {
            set inst [$pin instance]
            set old [cell_ref $inst]
            set new [slower_cell $old]
            if {$new eq ""} {
                continue
            }
            replace_cell $inst $new
            lappend done $inst $old $pin
        }
        if {![llength $done]} {
            dict set tried $endpoint 1
            continue
        }

        # Swaps that cost setup or slew are undone. An endpoint is tried
        # again in the next round only after swaps that stand.
        set undo 0
        if {[sta::max_slew_violation_count] > $slew_misses} {
            set undo 1
        }
        foreach {inst old pin} $done {
            if {[setup_slack_through $pin] < $setup_margin} {
                set undo 1
            }
        }
        if {$undo} {
            dict set tried $endpoint 1
            foreach {inst old pin} $done {
                replace_cell $inst [lindex [get_lib_cells */$old] 0]
            }
            puts "eco swap: $endpoint kept its cells, a swap cost setup or slew"
            continue
        }
        foreach {inst old pin} $done {
            puts "eco swap: [get_full_name $inst] $old to [cell_ref $inst] for $endpoint"
            incr swaps
            incr changed
        }
    }
    if {!$changed} {
        break
    }
}

set left [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
foreach end $left {
    puts [format "eco swap: %s still misses hold by %.1f ps" [get_full_name [get_property $end endpoint]] \
        [get_property $end slack]]
}
puts "eco swap: $swaps cells swapped, [llength $left] hold endpoints left"
if {[routed_nets] != $routed} {
    error "eco swap: [expr {$routed - [routed_nets]}] nets lost their wires"
}
write_stage 6_eco_swap
