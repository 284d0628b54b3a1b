# ksw_top clock: a balanced trunk from the south-west port into the spine,
# a tap at each lane row, built trees below each tap, and a delay line that
# brings the top's registers to the lanes' mean arrival

set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set repeat [ord::microns_to_dbu $clock_repeat_distance]
set lane_buffer_offset [ord::microns_to_dbu 2.0]
set register_master [[ord::get_db] findMaster $register_buffer]

# Clock buffer at (x, y) in DBU, driven by a net. The trunk is kept from
# repair (below), so that the lanes' pins stay matched. Its output net gets a
# name of its own, since a netlist cannot give a net and an instance one name.
proc place_clock_buffer {name x y input {master ""}} {
    global block trunk_master
    if {$master eq ""} {
        set master $trunk_master
    }
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    return $output
}

# A straight run of repeaters from (x0, y0) to (x1, y1), the last one at the
# far end; returns the net that the last one drives.
proc place_clock_run {name input x0 y0 x1 y1} {
    global repeat
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, ($length + $repeat - 1) / $repeat)}]
    set net $input
    for {set i 1} {$i <= $count} {incr i} {
        set x [expr {$x0 + ($x1 - $x0) * $i / $count}]
        set y [expr {$y0 + ($y1 - $y0) * $i / $count}]
        set net [place_clock_buffer ${name}_$i $x $y $net]
    }
    return $net
}

# lanes by name and rows, as in the floorplan
set lane_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_cell} {
        lappend lane_names [$inst getName]
    }
}
set lanes [lmap name [lsort -dictionary $lane_names] {$block findInst $name}]
set row_count [expr {([llength $lanes] + 1) / 2}]

# Spine centre and each row's tap height, at the lanes' clock pins
set west_edge [[[lindex $lanes 0] getBBox] xMax]
set east_edge [[[lindex $lanes 1] getBBox] xMin]
set spine_x [expr {($west_edge + $east_edge) / 2}]
set tap_y {}
for {set row 0} {$row < $row_count} {incr row} {
    set sum 0
    set pins [lrange $lanes [expr {2 * $row}] [expr {2 * $row + 1}]]
    foreach lane $pins {
        lassign [[$lane findITerm $clock_port] getAvgXY] found x y
        incr sum $y
    }
    lappend tap_y [expr {$sum / [llength $pins]}]
}

# Every sink of the port's net leaves it and is hung on the tree below.
set port_net [[$block findBTerm $clock_port] getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend sinks $iterm
    }
}
foreach iterm $sinks {
    $iterm disconnect
}

# Trunk
# The port is at the south-west corner. The first buffer stands beside it,
# repeaters carry the clock east along the band of rows under the south lanes
# and up the spine to the root at the middle of the lane stack. From there
# the trunk halves the rows at each level, so every row tap is the same
# distance from the port. The trunk is about 800 um long, so its repeaters
# are SLVT and its wires twice the width and spacing: with LVT repeaters on
# plain wires it took 501 ps to the lane pins.
set core [$block getCoreArea]
set band_y [$core yMin]
set port_box [[$block findBTerm $clock_port] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set entry_x [expr {max($port_x, [$core xMin] + [$trunk_master getWidth])}]
set entry [place_clock_buffer clock_entry $entry_x $band_y $port_net]
set south [place_clock_run clock_south $entry $entry_x $band_y $spine_x $band_y]
set root_y [expr {([lindex $tap_y 0] + [lindex $tap_y end]) / 2}]
set root [place_clock_run clock_spine $south $spine_x $band_y $spine_x $root_y]

proc split_clock_rows {name input y rows} {
    global tap_y spine_x
    if {[llength $rows] == 1} {
        return [list [lindex $rows 0] $input]
    }
    set half [expr {[llength $rows] / 2}]
    set taps {}
    foreach part [list [lrange $rows 0 $half-1] [lrange $rows $half end]] side {south north} {
        set part_y [expr {([lindex $tap_y [lindex $part 0]] + [lindex $tap_y [lindex $part end]]) / 2}]
        set net [place_clock_run ${name}_$side $input $spine_x $y $spine_x $part_y]
        lappend taps {*}[split_clock_rows ${name}_$side $net $part_y $part]
    }
    return $taps
}

set rows {}
for {set row 0} {$row < $row_count} {incr row} {
    lappend rows $row
}
set row_taps [split_clock_rows clock_trunk $root $root_y $rows]

# Row taps
# Each tap drives three buffers beside it: one for each lane's clock pin,
# the same distance to the west and to the east, and one that roots the tree
# of the top's own registers in that row. The tap net stays short, so the
# register tree does not load the lanes' branches unequally.
set register_roots {}
set register_nets {}
foreach {row tap} $row_taps {
    foreach lane [lrange $lanes [expr {2 * $row}] [expr {2 * $row + 1}]] {
        lassign [[$lane findITerm $clock_port] getAvgXY] found pin_x pin_y
        set side [expr {$pin_x < $spine_x ? -1 : 1}]
        set x [expr {$spine_x + $side * $lane_buffer_offset}]
        set name clock_lane_[lsearch -exact $lanes $lane]
        set net [place_clock_buffer $name $x $pin_y $tap]
        [$lane findITerm $clock_port] connect $net
    }
    set net [place_clock_buffer clock_registers_$row $spine_x [lindex $tap_y $row] $tap $register_master]
    lappend register_roots [$block findInst clock_registers_$row]
    lappend register_nets $net
}

# Registers and clock gates join the tap of the row nearest to them.
foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] getName] eq $lane_cell} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set nearest 0
    for {set row 1} {$row < $row_count} {incr row} {
        if {abs($y - [lindex $tap_y $row]) < abs($y - [lindex $tap_y $nearest])} {
            set nearest $row
        }
    }
    $iterm connect [lindex $register_nets $nearest]
}

# trunk on wide wires
set trunk_nets {}
set trunk_insts {}
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]] && [$inst getMaster] eq $trunk_master} {
        lappend trunk_insts [$inst getName]
        lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
    }
}
lappend trunk_nets [$port_net getName]

# The builder hangs the register trees on the row taps, so those nets and the
# trunk's buffers stay open to it until the end. Every other trunk net is
# kept from the builder's wire repair and from timing repair.
set tap_nets [lmap {row tap} $row_taps {$tap getName}]
foreach name $trunk_nets {
    if {$name ni $tap_nets} {
        set_dont_touch [get_nets $name]
    }
}
create_ndr -name clock_trunk -width *2 -spacing *2
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}

# Trees below the row taps and behind every clock gate, and the APB clock.
# Gated nets are listed, since the builder leaves an unlisted one as it is.
# The builder finds a listed net by its unescaped name, so gated nets lose
# the brackets of their generate blocks.
set tree_nets [lmap net $register_nets {$net getName}]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        $net rename [string map {"\\\[" _ "\\\]" _} [$net getName]]
        lappend tree_nets [$net getName]
    }
}
lappend tree_nets [[[$block findBTerm apb_clk] getNet] getName]
# The builder's wire repair works on every clock net, and would split the
# trunk's 250 um runs (or stop at the kept ones), so it is left off.
clock_tree_synthesis -clk_nets $tree_nets \
    -root_buf $register_buffer \
    -buf_list $tree_buffers \
    -sink_clustering_enable

# The builder's wire repair may have put a buffer on a row tap, which would
# make that row's lanes late. Such a buffer is taken out again.
foreach name $tap_nets {
    set net [$block findNet $name]
    set wire_buffers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match wire* [$inst getName]]} {
            lappend wire_buffers $inst
        }
    }
    foreach inst $wire_buffers {
        set output [[$inst findITerm Y] getNet]
        set loads {}
        foreach load [$output getITerms] {
            if {[$load getInst] ne $inst} {
                lappend loads $load
            }
        }
        puts "clock wire buffer [$inst getName] taken off row tap $name"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        foreach load $loads {
            $load connect $net
        }
    }
}

# Register delay line
# The lanes' registers see the clock about lane_clock_mean_ps after their
# pins, and the top's registers only a few buffers after the row tap. Each
# row's register tree therefore gets a line of delay buffers in front of its
# root, one at a time, until the row's mean register arrival is within half
# a buffer of the lanes' mean. The line is measured on placement estimates.
proc register_pins {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|ICG|INV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[string match SDF* $master]} {
                lappend pins [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set lane_pins [lmap lane $lanes {expr {"[$lane getName]/$clock_port"}}]
set lane_mean [expr {[mean_arrival $lane_pins] + $lane_clock_mean_ps}]
set delay_master [[ord::get_db] findMaster $delay_buffer]
set half_step 0.0
foreach root $register_roots row $rows {
    set pins [register_pins [[$root findITerm Y] getNet]]
    set count 0
    while {1} {
        set mean [mean_arrival $pins]
        if {$mean >= $lane_mean - $half_step || $count >= $delay_line_limit} {
            break
        }
        # new buffer between the root buffer and its input
        set input [[$root findITerm A] getNet]
        lassign [$root getLocation] x y
        incr count
        set line [place_clock_buffer clock_delay_${row}_$count [expr {$x + [$delay_master getWidth] / 2}] $y $input $delay_master]
        [$root findITerm A] disconnect
        [$root findITerm A] connect $line
        estimate_parasitics -placement
        set step [expr {[mean_arrival $pins] - $mean}]
        set half_step [expr {$step / 2}]
    }
    puts [format "row %d: %d registers, %d delay buffers, mean arrival %.1f ps against the lanes' %.1f ps" \
        $row [llength $pins] $count [mean_arrival $pins] $lane_mean]
    if {$count >= $delay_line_limit} {
        error "row $row: register delay line reached $delay_line_limit buffers"
    }
}
foreach lane_pin $lane_pins {
    puts [format "lane pin %s: %.1f ps" $lane_pin [get_property [get_pins $lane_pin] arrival_max_rise]]
}

# Row taps and trunk buffers kept as well, now that the delay lines hang on
# them. Their supply pins are joined first, since global_connect leaves a
# kept instance alone.
global_connect
set_dont_touch [get_cells $trunk_insts]
foreach name $tap_nets {
    set_dont_touch [get_nets $name]
}
