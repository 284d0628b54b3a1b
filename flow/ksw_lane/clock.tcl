# Lane clock tree: one balanced tree from core_clk to every flop, gate and memory

# The tree builder would give the memories a macro tree of their own, clocked
# apart from the registers that talk to them. Their clock pins leave the net
# for the build and get leaf buffers of their own afterwards.
set memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $macros} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend memory_clock_pins $iterm
            $iterm disconnect
        }
    }
}

# tree
# SLVT BUFx12 throughout, with M5 wire estimates (set_flow_parasitics). In
# LVT the six levels that 5,700 sinks need came to about 230 ps from the pin,
# beyond the lane's 225. The tree's 200 buffers are a small part of the SLVT
# share.
set clock_buffer BUFx12_ASAP7_75t_SL
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
    -sink_clustering_enable -sink_clustering_size 14 -sink_clustering_max_diameter 30 \
    -repair_clock_nets

# The tree builder balances the clock gates' subtrees against the registers
# with delay buffers. One that it puts between the clock pin and the register
# tree made every ungated register about 30 ps late at the slow corner, and
# the gated ones 45 ps early at the fast corner, so it is taken out again.
# Those at gate leaves stay.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match delaybuf* [$inst getName]]} {
        continue
    }
    set name [$inst getName]
    set input [[$inst findITerm A] getNet]
    if {[llength [$input getBTerms]] == 0} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
    puts "clock delay buffer $name removed"
}


# a clock buffer fed from the clock port through buffers and inverters only
proc ungated {inst} {
    while {1} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set inst $driver
    }
}

# the nearest ungated clock buffer that drives registers
proc leaf_near {x y} {
    set best NULL
    set best_distance 1e18
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *clkbuf* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set drives_registers 0
        foreach sink [[$output getNet] getITerms] {
            if {[string match SDF* [[[$sink getInst] getMaster] getName]]} {
                set drives_registers 1
                break
            }
        }
        lassign [$inst getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$drives_registers && $distance < $best_distance && [ungated $inst]} {
            set best_distance $distance
            set best $inst
        }
    }
    return $best
}

# memory leaves
# A memory clock pin on a register leaf net comes out later than the
# registers and slows them too. Each memory clock pin gets a buffer of its
# own instead, a twin of the nearest ungated leaf buffer placed in front of
# the pin. A pin loads 25 fF, more than a leaf's twenty registers, and the
# twin's wire is longer, so the twin is fed one level above that leaf, from
# its parent's input net. The memories' clocks are ungated, like the twin's
# source.
set clearance [ord::microns_to_dbu [expr {$macro_halo_x + 1.0}]]
foreach iterm $memory_clock_pins {
    set memory [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set leaf [leaf_near $x $y]
    if {$leaf eq "NULL"} {
        error "no ungated clock leaf for [$memory getName]"
    }

    # in front of the pin edge, outside the keep-out
    set box [$memory getBBox]
    if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
        set buffer_x [expr {[$box xMin] - $clearance}]
    } else {
        set buffer_x [expr {[$box xMax] + $clearance}]
    }

    set name [$memory getName]_[[$iterm getMTerm] getName]
    set buffer [odb::dbInst_create $block [$leaf getMaster] ${name}_buffer]
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set parent NULL
    foreach sink [[[$leaf findITerm A] getNet] getITerms] {
        if {[$sink isOutputSignal]} {
            set parent [$sink getInst]
        }
    }
    if {$parent eq "NULL"} {
        error "clock leaf [$leaf getName] has no driving buffer"
    }
    [$buffer findITerm A] connect [[$parent findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts "memory clock $name: twin of [$leaf getName], fed from the input of [$parent getName]"
}
global_connect

# Leaf balancing
# The builder balances each gate's tree on its own, so the registers behind
# the result FIFO's entry gates came a gate and a tree after the datapath's
# (up to 224 ps against 168 at SS once routed, spread 62 ps, budget 50).
# Every leaf driver whose registers or memory clock pins are early against
# the gated registers' mean gets a line of delay buffers in front of its
# input, gated leaves included, since small gates' trees come early. The first pass puts one buffer in front of each early leaf and
# measures its step, since a memory twin's buffer drives a heavier load than
# a register leaf's. The later passes add what the measured step calls for.
proc driver_of_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc behind_gate {inst} {
    while {1} {
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [llength [[$input getNet] getBTerms]]} {
            return 0
        }
        set inst [driver_of_net [$input getNet]]
        if {$inst eq "NULL"} {
            return 0
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 1
        }
    }
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

set leaf_pins [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set driver [driver_of_net [[$inst findITerm CLK] getNet]]
    if {$driver ne "NULL" && [$driver findITerm A] ne "NULL"} {
        dict lappend leaf_pins [$driver getName] [$inst getName]/CLK
    }
}
foreach iterm $memory_clock_pins {
    set driver [driver_of_net [$iterm getNet]]
    dict lappend leaf_pins [$driver getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
set gated_pins {}
dict for {driver pins} $leaf_pins {
    if {[behind_gate [$block findInst $driver]]} {
        lappend gated_pins {*}$pins
    }
}

set_propagated_clock [all_clocks]
set delay_step_ps 15.0
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set delay_count 0
set step [dict create]
for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set target [mean_arrival $gated_pins]
    set before [dict create]
    set early 0
    dict for {driver pins} $leaf_pins {
        set mean [mean_arrival $pins]
        dict set before $driver $mean
        set leaf_step [expr {[dict exists $step $driver] && [dict get $step $driver] > 0 ? [dict get $step $driver] : $delay_step_ps}]
        set count [expr {int(round(($target - $mean) / $leaf_step))}]
        if {$count < 1} {
            continue
        }
        if {![dict exists $step $driver]} {
            set count 1
        }
        incr early
        set leaf [$block findInst $driver]
        lassign [$leaf getLocation] x y
        for {set i 0} {$i < $count} {incr i} {
            set input [$leaf findITerm A]
            incr delay_count
            set delay [odb::dbInst_create $block $delay_master clock_delay_$delay_count]
            set line [odb::dbNet_create $block clock_delay_${delay_count}_net]
            $line setSigType CLOCK
            [$delay findITerm A] connect [$input getNet]
            [$delay findITerm Y] connect $line
            $input disconnect
            $input connect $line
            $delay setLocation $x $y
            $delay setPlacementStatus PLACED
        }
        dict set step $driver -$count
    }
    puts [format "leaf balancing pass %d: %d of %d leaves early against the gated registers' %.1f ps" \
        $pass $early [dict size $leaf_pins] $target]
    if {$early == 0} {
        break
    }
    estimate_parasitics -placement
    dict for {driver count} $step {
        if {$count < 0} {
            set mean [mean_arrival [dict get $leaf_pins $driver]]
            dict set step $driver [expr {max(1.0, ($mean - [dict get $before $driver]) / -$count)}]
        }
    }
}
puts "leaf balancing: $delay_count delay buffers"
global_connect

# scan order by clock leaf
# The chains were stitched by location before the tree, so about half of
# their pairs joined flops on different leaves, and the hold repair then
# put a buffer on each of those pairs (3,723 in all). Each chain keeps its
# flops and its ports but now takes its flops leaf by leaf, in the order in
# which the old walk first reached each leaf, so a pair crosses leaves only
# where the chain changes leaf.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set scan_flops {}
set next_of {}
set heads {}
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL"} {
        continue
    }
    lappend scan_flops $inst
    set driver [driver_of [$scan_in getNet]]
    if {$driver ne "NULL" && [$driver getInst] ne "NULL" && [[$driver getInst] findITerm SI] ne "NULL"} {
        dict set next_of [$driver getInst] $inst
    } else {
        lappend heads $inst
    }
}
if {[llength $heads] != $scan_chains} {
    error "scan order: [llength $heads] chain heads, $scan_chains chains expected"
}

set crossings_before 0
set crossings_after 0
foreach head $heads {
    set chain [list $head]
    while {[dict exists $next_of [lindex $chain end]]} {
        lappend chain [dict get $next_of [lindex $chain end]]
    }
    set head_net [[$head findITerm SI] getNet]
    # the chain's tail: the scan output, or the port buffer in front of it
    set last_net [[[lindex $chain end] findITerm QN] getNet]
    set tail [lindex [$last_net getBTerms] 0]
    foreach iterm [$last_net getITerms] {
        set output [[$iterm getInst] findITerm Y]
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] &&
            [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]]} {
            set tail $iterm
        }
    }
    if {$tail eq ""} {
        error "scan order: the chain from [$head getName] does not end on a scan output"
    }

    # leaves in the order of first visit
    set leaves {}
    set previous ""
    foreach inst $chain {
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
            incr crossings_before
        }
        set previous $leaf
        dict lappend leaves $leaf $inst
    }
    set order [concat {*}[dict values $leaves]]
    incr crossings_after [expr {[dict size $leaves] - 1}]

    # restitch
    foreach inst $order {
        [$inst findITerm SI] disconnect
    }
    set net $head_net
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    if {$net ne $last_net} {
        $tail disconnect
        $tail connect $net
    }
    puts [format "scan order: chain of %d flops from %s on %d leaves" [llength $order] \
        [$head getName] [dict size $leaves]]
}
puts "scan order: leaf changes along the chains $crossings_before before, $crossings_after after"
