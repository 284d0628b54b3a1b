# Scan chains stitched by placement, run after global placement

namespace eval scan_stitch {

    # net helpers
    proc net_driver {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return $bterm
            }
        }
        return NULL
    }

    proc net_loads {net} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        return $loads
    }

    proc is_port {object} {
        return [string match *dbBTerm $object]
    }

    proc cell_of {iterm} {
        return [[[$iterm getInst] getMaster] getName]
    }

    proc is_scan_flop {inst} {
        return [string match SDF* [[$inst getMaster] getName]]
    }

    proc is_flop {inst} {
        return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
    }

    proc is_buffer {cell} {
        return [regexp {^(BUF|HB|INV)} $cell]
    }

    # The clock port behind a flop, through clock gates, buffers and inverters.
    # A flop behind an odd number of inverters would take the falling edge.
    proc clock_root {inst} {
        set net [[$inst findITerm CLK] getNet]
        set inverted 0
        while {$net ne "NULL"} {
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                break
            }
            if {[is_port $driver]} {
                if {$inverted} {
                    error "scan_stitch: [$inst getName] takes the falling edge of [$driver getName]"
                }
                return [$driver getName]
            }
            set cell [cell_of $driver]
            set through [$driver getInst]
            if {[string match ICG* $cell]} {
                set net [[$through findITerm CLK] getNet]
            } elseif {[is_buffer $cell]} {
                set inverted [expr {$inverted ^ [string match INV* $cell]}]
                set net [[$through findITerm A] getNet]
            } else {
                error "scan_stitch: the clock of [$inst getName] comes from $cell [$through getName]"
            }
        }
        error "scan_stitch: [$inst getName] has no clock"
    }

    # Flops reached from a pin through at most depth combinational cells.
    proc flops_near {iterm way depth} {
        set found {}
        set front [list $iterm]
        for {set level 0} {$level <= $depth && [llength $front]} {incr level} {
            set next {}
            foreach pin $front {
                set net [$pin getNet]
                if {$net eq "NULL"} {
                    continue
                }
                set ends [expr {$way eq "back" ? [list [net_driver $net]] : [net_loads $net]}]
                foreach end $ends {
                    if {$end eq "NULL" || [is_port $end]} {
                        continue
                    }
                    set inst [$end getInst]
                    if {[is_flop $inst]} {
                        lappend found $inst
                    } elseif {$level < $depth && ![[$inst getMaster] isBlock]} {
                        foreach other [$inst getITerms] {
                            if {[$other isInputSignal] == ($way eq "back") && [$other isOutputSignal] == ($way ne "back")} {
                                if {[[$other getMTerm] getSigType] eq "SIGNAL"} {
                                    lappend next $other
                                }
                            }
                        }
                    }
                }
            }
            set front $next
        }
        return [lsort -unique $found]
    }

    proc center {inst} {
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # scan port bits by index
    proc port_bits {block base} {
        set bits {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {$name eq $base} {
                dict set bits 0 $bterm
            } elseif {[regexp "^[set base]\\\[(\\d+)\\\]$" $name -> bit]} {
                dict set bits $bit $bterm
            }
        }
        return [lsort -integer -stride 2 -index 0 $bits]
    }

    proc tied_off {net} {
        while {$net ne "NULL"} {
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                return 1
            }
            if {[is_port $driver]} {
                return 0
            }
            set inst [$driver getInst]
            set cell [cell_of $driver]
            if {[string match TIE* $cell]} {
                return 1
            }
            if {![string match BUF* $cell]} {
                return 0
            }
            set net [[$inst findITerm A] getNet]
        }
        return 1
    }

    # Chain order. Each domain is cut into bands of equal flop count along y, one
    # band a chain, and each band into an even number of stripes walked in turn
    # east and west, so that a chain starts and ends at the side of its ports.
    proc ordered {units chains side} {
        set total 0
        foreach unit $units {
            incr total [llength [lindex $unit 2]]
        }
        set by_y [lsort -integer -index 1 $units]
        set bands {}
        set band {}
        set done 0
        set index 0
        foreach unit $by_y {
            lappend band $unit
            incr done [llength [lindex $unit 2]]
            if {$done >= ($index + 1) * $total / double($chains) - 0.5 && $index < $chains - 1} {
                lappend bands $band
                set band {}
                incr index
            }
        }
        lappend bands $band
        while {[llength $bands] < $chains} {
            lappend bands {}
        }

        set result {}
        foreach band $bands {
            set xs [lmap unit $band {lindex $unit 0}]
            set ys [lmap unit $band {lindex $unit 1}]
            if {[llength $band] < 4} {
                lappend result [lsort -integer -index 0 $band]
                continue
            }
            set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
            set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
            set stripes [expr {max(2, 2 * round(sqrt([llength $band] * $height / (3.0 * $width)) / 2))}]
            set walk {}
            set per [expr {[llength $band] / double($stripes)}]
            for {set stripe 0} {$stripe < $stripes} {incr stripe} {
                set part [lrange $band [expr {round($stripe * $per)}] [expr {round(($stripe + 1) * $per) - 1}]]
                set eastward [expr {($stripe % 2 == 0) == ($side eq "west")}]
                if {$eastward} {
                    lappend walk {*}[lsort -integer -increasing -index 0 $part]
                } else {
                    lappend walk {*}[lsort -integer -decreasing -index 0 $part]
                }
            }
            lappend result $walk
        }
        return $result
    }

    # scan_chains is a count for a single clock domain, or pairs of clock port
    # and count (core_clk 4 apb_clk 1), which take the free scan port bits in
    # order.
    proc run {scan_chains} {
        set block [ord::get_db_block]

        # scan flops by clock domain
        set domain_of {}
        set flops {}
        foreach inst [$block getInsts] {
            if {[is_scan_flop $inst]} {
                set clock [clock_root $inst]
                dict set domain_of $inst $clock
                dict lappend flops $clock $inst
            }
        }
        if {![dict size $flops]} {
            error "scan_stitch: the design has no scan flops; run scan_swap first"
        }

        if {[llength $scan_chains] == 1} {
            if {[dict size $flops] != 1} {
                error "scan_stitch: scan flops on [dict keys $flops], so scan_chains must give a count for each clock"
            }
            set wanted [list [lindex [dict keys $flops] 0] $scan_chains]
        } else {
            set wanted $scan_chains
        }
        foreach clock [dict keys $flops] {
            if {![dict exists $wanted $clock]} {
                error "scan_stitch: [llength [dict get $flops $clock]] scan flops on $clock, which scan_chains leaves out"
            }
        }

        # Free scan port bits: scan_in bits that drive nothing, scan_out bits
        # that a tie cell drives. Bits wired to hardened blocks are left alone.
        set free_in {}
        dict for {bit bterm} [port_bits $block scan_in] {
            set net [$bterm getNet]
            if {$net eq "NULL" || ![llength [net_loads $net]]} {
                lappend free_in $bit
            }
        }
        set free_out {}
        dict for {bit bterm} [port_bits $block scan_out] {
            if {[tied_off [$bterm getNet]]} {
                lappend free_out $bit
            }
        }
        set chain_count [tcl::mathop::+ {*}[dict values $wanted]]
        if {$free_in ne $free_out || [llength $free_in] != $chain_count} {
            error "scan_stitch: $chain_count chains wanted, free scan_in bits {$free_in}, free scan_out bits {$free_out}"
        }

        # Crossing capture flops: a flop of another domain lies within three cells of
        # D. A chain must never end on one, so each goes with the single flop that it
        # feeds (the synchronizer's second stage) where there is one.
        set follower {}
        set capture {}
        foreach inst [dict keys $domain_of] {
            set own [dict get $domain_of $inst]
            set foreign 0
            foreach source [flops_near [$inst findITerm D] back 3] {
                if {![dict exists $domain_of $source] || [dict get $domain_of $source] ne $own} {
                    set source_clock [expr {[dict exists $domain_of $source] ? [dict get $domain_of $source] : [clock_root $source]}]
                    if {$source_clock ne $own} {
                        set foreign 1
                    }
                }
            }
            if {!$foreign} {
                continue
            }
            dict set capture $inst 1
            set next [flops_near [$inst findITerm QN] forward 3]
            if {[llength $next] == 1 && [dict exists $domain_of $next] && [dict get $domain_of $next] eq $own && ![dict exists $follower $next]} {
                dict set follower $inst $next
            }
        }
        set led {}
        dict for {first second} $follower {
            dict set led $second $first
        }

        set die [$block getDieArea]
        set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
        set in_bits [port_bits $block scan_in]
        set out_bits [port_bits $block scan_out]
        set scan_en_net [[$block findBTerm scan_en] getNet]
        set report {}
        set next_port 0

        dict for {clock count} $wanted {
            if {![dict exists $flops $clock]} {
                error "scan_stitch: scan_chains asks for chains on $clock, which clocks no scan flop"
            }
            set bits [lrange $free_in $next_port [expr {$next_port + $count - 1}]]
            incr next_port $count

            # ports in y order where they are placed, else in bit order
            set placed 1
            set port_x 0
            set port_y {}
            foreach bit $bits {
                set bterm [dict get $in_bits $bit]
                if {[catch {$bterm getBBox} box] || [$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
                    set placed 0
                } else {
                    lappend port_y [list $bit [$box yMin]]
                    set port_x [expr {$port_x + [$box xMin]}]
                }
            }
            set side west
            if {$placed} {
                set bits [lmap pair [lsort -integer -index 1 $port_y] {lindex $pair 0}]
                if {$port_x / double([llength $bits]) > $middle_x} {
                    set side east
                }
            }

            set units {}
            foreach inst [dict get $flops $clock] {
                if {[dict exists $led $inst]} {
                    continue
                }
                set members [list $inst]
                if {[dict exists $follower $inst]} {
                    lappend members [dict get $follower $inst]
                }
                lappend units [list {*}[center $inst] $members]
            }

            foreach bit $bits walk [ordered $units $count $side] {
                # the chain ends on the last unit that does not end on a capture flop
                set last [expr {[llength $walk] - 1}]
                while {$last >= 0 && [dict exists $capture [lindex $walk $last 2 end]]} {
                    incr last -1
                }
                if {$last < 0} {
                    error "scan_stitch: every flop of a $clock chain captures from another domain"
                }
                set walk [concat [lreplace $walk $last $last] [list [lindex $walk $last]]]
                set chain {}
                foreach unit $walk {
                    lappend chain {*}[lindex $unit 2]
                }

                set in_port [dict get $in_bits $bit]
                set net [$in_port getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block [$in_port getName]]
                    $in_port connect $net
                }
                foreach inst $chain {
                    set scan_in [$inst findITerm SI]
                    $scan_in disconnect
                    $scan_in connect $net
                    set enable [$inst findITerm SE]
                    $enable disconnect
                    $enable connect $scan_en_net
                    set output [$inst findITerm QN]
                    set net [$output getNet]
                    if {$net eq "NULL"} {
                        set net [odb::dbNet_create $block "[$inst getName]_scan"]
                        $output connect $net
                    }
                }

                # The scan output leaves its tie cell, which goes if nothing else
                # uses it. A tie net that stays is renamed, since a netlist would
                # join it to the port of its old name.
                set out_port [dict get $out_bits $bit]
                set tie [$out_port getNet]
                $out_port disconnect
                $out_port connect $net
                if {$tie ne "NULL" && [string map {\\ {}} [$tie getName]] eq [string map {\\ {}} [$out_port getName]]} {
                    set suffix 0
                    while {[$block findNet "scan_tie_${bit}_$suffix"] ne "NULL"} {
                        incr suffix
                    }
                    $tie rename "scan_tie_${bit}_$suffix"
                }
                while {$tie ne "NULL" && ![llength [net_loads $tie]] && ![llength [$tie getBTerms]]} {
                    set driver [net_driver $tie]
                    set upstream NULL
                    if {$driver ne "NULL" && ![is_port $driver] && [regexp {^(TIE|BUF)} [cell_of $driver]]} {
                        set inst [$driver getInst]
                        if {[string match BUF* [cell_of $driver]]} {
                            set upstream [[$inst findITerm A] getNet]
                        }
                        odb::dbInst_destroy $inst
                    }
                    odb::dbNet_destroy $tie
                    set tie $upstream
                }

                lappend report [list $bit $clock [llength $chain] [lindex $chain 0] [lindex $chain end]]
            }
        }

        # summary
        set lengths {}
        foreach row $report {
            lassign $row bit clock length first last
            dict lappend lengths $clock $length
            puts [format "scan_stitch: chain %2d on %-8s %5d flops, %s ... %s" $bit $clock $length \
                [string map {\\ {}} [$first getName]] [string map {\\ {}} [$last getName]]]
        }
        dict for {clock values} $lengths {
            puts "scan_stitch: $clock chains [join $values { }], spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]"
        }
        puts "scan_stitch: [dict size $capture] crossing capture flops, [dict size $follower] kept beside their second stage"
    }
}

if {![info exists ::scan_chains]} {
    error "scan_stitch: set scan_chains first"
}
scan_stitch::run $::scan_chains
