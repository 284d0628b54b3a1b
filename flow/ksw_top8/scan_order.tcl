# ksw_top8 scan order by clock leaf, run once the tree is built and before
# its hold repair
#
# The top's chains were stitched by location after global placement, so
# many of their pairs join flops on different clock leaves, and the tree
# stage's hold repair put a buffer on each such pair (run 36: 6,494 hold
# buffers on 3,157 endpoints). Each chain keeps its flops and its ports but
# takes its flops leaf by leaf, in the order in which the old walk first
# reached each leaf, so that a pair crosses leaves only where the chain
# changes leaf. The lane orders its chains alike (flow/ksw_lane/clock.tcl);
# that script stays as it is, so that the lane's build is unchanged, and the
# few lines that the two share are written again here.
#
# Placement's repair left buffers on some links of the chains. A link is
# followed through such buffers; once the chain is stitched again they
# drive nothing and are removed. A buffer of a link that also drives logic
# keeps its loads and stays.

namespace eval scan_order {
    proc driver_of {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        return NULL
    }

    # how often a chain of flops changes clock leaf
    proc leaf_changes {chain} {
        set changes 0
        set previous ""
        foreach inst $chain {
            set leaf [[$inst findITerm CLK] getNet]
            if {$previous ne "" && $leaf ne $previous} {
                incr changes
            }
            set previous $leaf
        }
        return $changes
    }

    proc is_buffer {inst} {
        return [string match BUF* [[$inst getMaster] getName]]
    }

    # the scan flop behind a scan input, through buffers, and the buffers
    proc source_flop {iterm} {
        set buffers {}
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver [driver_of $net]
            if {$driver eq "NULL"} {
                return [list NULL $buffers]
            }
            set inst [$driver getInst]
            if {[$inst findITerm SI] ne "NULL"} {
                return [list $inst $buffers]
            }
            if {![is_buffer $inst]} {
                return [list NULL $buffers]
            }
            lappend buffers $inst
            set net [[$inst findITerm A] getNet]
        }
        return [list NULL $buffers]
    }
}

proc scan_order_by_leaf {block expected} {
    set next_of [dict create]
    set link_buffers [dict create]
    set heads {}
    foreach inst [$block getInsts] {
        set scan_in [$inst findITerm SI]
        if {$scan_in eq "NULL"} {
            continue
        }
        lassign [scan_order::source_flop $scan_in] source buffers
        if {$source ne "NULL"} {
            if {[dict exists $next_of $source]} {
                error "scan order: [$source getName] leads to two scan inputs"
            }
            dict set next_of $source $inst
            foreach buffer $buffers {
                dict set link_buffers [$buffer getName] 1
            }
        } else {
            lappend heads $inst
        }
    }
    if {[llength $heads] != $expected} {
        error "scan order: [llength $heads] chain heads, $expected chains expected"
    }

    set before 0
    set after 0
    set flops 0
    foreach head $heads {
        set chain [list $head]
        while {[dict exists $next_of [lindex $chain end]]} {
            lappend chain [dict get $next_of [lindex $chain end]]
        }
        incr flops [llength $chain]
        set head_net [[$head findITerm SI] getNet]

        # The last flop stays last: its output runs on to the scan output
        # through buffers that may also drive logic, so the chain's tail is
        # left as it is. The chain then changes leaf at most once more.
        set last [lindex $chain end]
        set leaves [dict create]
        foreach inst [lrange $chain 0 end-1] {
            dict lappend leaves [[$inst findITerm CLK] getNet] $inst
        }
        set order [concat {*}[dict values $leaves] [list $last]]
        incr before [scan_order::leaf_changes $chain]
        incr after [scan_order::leaf_changes $order]

        foreach inst $order {
            [$inst findITerm SI] disconnect
        }
        set net $head_net
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }
    }

    # link buffers that drive nothing now
    # (a link through several buffers frees them from its end)
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach name [dict keys $link_buffers] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && ![llength [$output getBTerms]])} {
                odb::dbInst_destroy $inst
                if {$output ne "NULL"} {
                    odb::dbNet_destroy $output
                }
                dict unset link_buffers $name
                incr removed
                set found 1
            }
        }
    }
    puts "scan order: [llength $heads] chains of $flops flops, leaf changes along them $before before, $after after, $removed link buffers removed"
}
