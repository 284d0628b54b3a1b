# ksw_top clock: a balanced trunk from the south-west port into the spine,
# a tap at each lane row, and a built tree below each tap

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set repeat [ord::microns_to_dbu $clock_repeat_distance]
set lane_buffer_inset [ord::microns_to_dbu 3.0]

# Clock buffer at (x, y) in DBU, driven by a net. The trunk is kept from
# repair (below), so that the lanes' pins stay matched.
proc place_clock_buffer {name x y input} {
    global block buffer_master
    set inst [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {$x - [$buffer_master getWidth] / 2}] $y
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
# distance from the port.
set core [$block getCoreArea]
set band_y [$core yMin]
set port_x [expr {([[[$block findBTerm $clock_port] getBBox] xMin] + [[[$block findBTerm $clock_port] getBBox] xMax]) / 2}]
set entry_x [expr {max($port_x, [$core xMin] + [$buffer_master getWidth])}]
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
# Each tap drives one buffer at each lane's clock pin, the same distance to
# the west and to the east, and one buffer that roots the tree of the top's
# own registers in that row.
set register_nets {}
foreach {row tap} $row_taps {
    foreach lane [lrange $lanes [expr {2 * $row}] [expr {2 * $row + 1}]] {
        lassign [[$lane findITerm $clock_port] getAvgXY] found pin_x pin_y
        set end_x [expr {$pin_x < $spine_x ? $pin_x + $lane_buffer_inset : $pin_x - $lane_buffer_inset}]
        set name clock_lane_[lsearch -exact $lanes $lane]
        set net [place_clock_run $name $tap $spine_x $pin_y $end_x $pin_y]
        [$lane findITerm $clock_port] connect $net
    }
    lappend register_nets [place_clock_buffer clock_registers_$row $spine_x [lindex $tap_y $row] $tap]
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

# trunk kept as built
set trunk_nets {}
set trunk_insts {}
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]] && [$inst getMaster] eq $buffer_master} {
        lappend trunk_insts [$inst getName]
        set net [[$inst findITerm Y] getNet]
        if {$net ni $register_nets} {
            lappend trunk_nets [$net getName]
        }
    }
}
set_dont_touch [get_cells $trunk_insts]
set_dont_touch [get_nets $trunk_nets]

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
clock_tree_synthesis -clk_nets $tree_nets \
    -root_buf $clock_buffer \
    -buf_list [list BUFx4_ASAP7_75t_$main_flavour BUFx8_ASAP7_75t_$main_flavour $clock_buffer] \
    -sink_clustering_enable -repair_clock_nets
