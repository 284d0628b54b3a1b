# ksw_top8: the top's register leaves balanced again on global-route wires
#
# The tree stage balances the top's register leaves to the lanes' mean
# register arrival on placement estimates. On the derivative's wider spine
# the global-route wires moved the leaves by 18 to 75 ps (run 36), most of
# all the clock-gated fields of the register file and the broadcast's row
# registers, whose gated trees spread furthest: the leaves came out at 622
# to 712 ps, and the setup miss u_regs.modulus_p[1] to u_corr.centred[25]
# (-23.5 ps at SS) was 61 ps of that spread. Here every leaf's mean arrival
# is measured on the routes: a leaf later than the lanes' mean loses delay
# buffers from the line in front of it, an early one gets more, and global
# routing takes the changed nets, until no leaf moves.
#
# Each leaf is brought into [mean - step, mean], so that a port register's
# leaf is no later than the mean, as the port budgets need. A leaf below
# one that changed in a pass waits for the next pass, as in the tree stage.
# The helpers repeat some of the six-lane tree script's (flow/ksw_top/clock.tcl),
# which stays as it is, so that the six-lane build is unchanged.

namespace eval route_balance {
    variable block [ord::get_db_block]

    proc driver_inst {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return [$iterm getInst]
            }
        }
        return NULL
    }

    proc clock_input {inst} {
        foreach name {A CLK} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL"} {
                return $iterm
            }
        }
        return NULL
    }

    # the clock port at the root of an instance's clock input
    proc clock_root {inst} {
        while {1} {
            set iterm [clock_input $inst]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                return ""
            }
            set net [$iterm getNet]
            if {[llength [$net getBTerms]]} {
                return [[lindex [$net getBTerms] 0] getName]
            }
            set inst [driver_inst $net]
            if {$inst eq "NULL"} {
                return ""
            }
        }
    }

    # the names of the clock buffers and gates above an instance
    proc ancestors {inst} {
        set found {}
        while {1} {
            set input [clock_input $inst]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                return $found
            }
            set inst [driver_inst [$input getNet]]
            if {$inst eq "NULL"} {
                return $found
            }
            lappend found [$inst getName]
        }
    }

    # leaf drivers of the top's registers on a clock port, with their pins
    proc leaves {clock_port} {
        variable block
        set leaves [dict create]
        foreach inst [$block getInsts] {
            if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
                continue
            }
            set net [[$inst findITerm CLK] getNet]
            if {$net eq "NULL"} {
                continue
            }
            set driver [driver_inst $net]
            if {$driver ne "NULL"} {
                dict lappend leaves [$driver getName] [$inst getName]/CLK
            }
        }
        set found [dict create]
        dict for {driver pins} $leaves {
            if {[clock_root [$block findInst $driver]] eq $clock_port} {
                dict set found $driver $pins
            }
        }
        return $found
    }

    proc mean_arrival {pins} {
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
        }
        return [expr {$sum / [llength $pins]}]
    }

    # the delay buffer that drives a leaf's clock input, if any
    proc line_end {driver} {
        variable block
        set inst [driver_inst [[clock_input [$block findInst $driver]] getNet]]
        if {$inst ne "NULL" && [string match clock_delay_* [$inst getName]] &&
            [llength [[[$inst findITerm Y] getNet] getITerms]] == 2} {
            return $inst
        }
        return NULL
    }

    # The tree builder gives the first nets of each tree twice the spacing.
    # Rerouted incrementally with that rule, such a net stopped global
    # routing with GRT-0183 (heap underflow, run 39), so the nets that a
    # change reconnects route at the normal spacing.
    proc plain_rule {net} {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }

    variable added 0
    proc add_delay {driver master} {
        variable block
        variable added
        set inst [$block findInst $driver]
        set input [clock_input $inst]
        set net [$input getNet]
        plain_rule $net
        lassign [$inst getLocation] x y
        incr added
        set name clock_route_delay_$added
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $input disconnect
        $input connect $output
    }

    proc remove_delay {driver} {
        variable block
        set buffer [line_end $driver]
        set input [clock_input [$block findInst $driver]]
        set source [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        $input disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        plain_rule $source
        $input connect $source
    }
}

# Balance the leaves of clock_port's top registers to lane_mean, measured on
# global-route wires. Returns the number of buffers added and removed.
proc route_balance_leaves {clock_port lane_pins lane_clock_mean_ps delay_buffer step_ps passes} {
    set master [[ord::get_db] findMaster $delay_buffer]
    set leaves [route_balance::leaves $clock_port]
    set added 0
    set removed 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        estimate_parasitics -global_routing
        set lane_mean [expr {[route_balance::mean_arrival $lane_pins] + $lane_clock_mean_ps}]
        set changes [dict create]
        set low 1e9
        set high -1e9
        dict for {driver pins} $leaves {
            set mean [route_balance::mean_arrival $pins]
            set low [expr {min($low, $mean)}]
            set high [expr {max($high, $mean)}]
            if {$mean > $lane_mean} {
                set count [expr {-int(ceil(($mean - $lane_mean) / $step_ps))}]
            } else {
                set count [expr {int(floor(($lane_mean - $mean) / $step_ps))}]
            }
            if {$count < 0 && [route_balance::line_end $driver] eq "NULL"} {
                continue
            }
            if {$count != 0} {
                dict set changes $driver $count
            }
        }
        puts [format "route balance pass %d: leaf means %.1f to %.1f ps against the lanes' mean %.1f ps, %d leaves to change" \
            $pass $low $high $lane_mean [dict size $changes]]
        if {![dict size $changes]} {
            break
        }
        global_route -start_incremental
        set done 0
        dict for {driver count} $changes {
            set below 0
            foreach ancestor [route_balance::ancestors [[ord::get_db_block] findInst $driver]] {
                if {[dict exists $changes $ancestor]} {
                    set below 1
                    break
                }
            }
            if {$below} {
                continue
            }
            incr done
            if {$count > 0} {
                for {set i 0} {$i < $count} {incr i} {
                    route_balance::add_delay $driver $master
                }
                incr added $count
            } else {
                for {set i 0} {$i < -$count && [route_balance::line_end $driver] ne "NULL"} {incr i} {
                    route_balance::remove_delay $driver
                    incr removed
                }
            }
        }
        global_connect
        detailed_placement
        global_route -end_incremental
        puts "route balance pass $pass: $done leaves changed"
    }
    puts "route balance: $added delay buffers added, $removed removed"
}
