# Lane clock tree: one balanced tree from core_clk to every flop, gate and memory

# The tree builder would give the memories a macro tree of their own, clocked
# apart from the registers that talk to them. Their clock pins leave the net
# for the build and then join the leaf net of the nearest register cluster.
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

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$main_flavour \
    -buf_list [list BUFx4_ASAP7_75t_$main_flavour BUFx8_ASAP7_75t_$main_flavour BUFx12_ASAP7_75t_$main_flavour] \
    -sink_clustering_enable -repair_clock_nets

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
proc leaf_net_near {x y} {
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
            set best [$output getNet]
        }
    }
    return $best
}

foreach iterm $memory_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set net [leaf_net_near $x $y]
    if {$net eq "NULL"} {
        error "no ungated clock leaf for [[$iterm getInst] getName]"
    }
    $iterm connect $net
    puts "memory clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
}
