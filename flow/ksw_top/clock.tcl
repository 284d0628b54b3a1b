# ksw_top clock: a balanced trunk from the south-west port into the spine,
# a tap at each lane row, built trees below each tap, and delay buffers that
# bring the top's register leaves to the lanes' mean arrival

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
# and up the spine to the root at the middle row. With three rows, every
# row's branch then runs half a row pitch north or south to a repeater and
# half a pitch on to its tap, the middle row's branch turning back to it, so
# the three taps are the same wire length and the same number of buffers from
# the port. Four rows are reached alike (below). The
# repeaters are SLVT, as the lanes' trees are, so that both follow the
# corners alike.
set core [$block getCoreArea]
set band_y [$core yMin]
set port_box [[$block findBTerm $clock_port] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set entry_x [expr {max($port_x, [$core xMin] + [$trunk_master getWidth])}]
set entry [place_clock_buffer clock_entry $entry_x $band_y $port_net]
set south [place_clock_run clock_south $entry $entry_x $band_y $spine_x $band_y]
set row_taps {}
switch $row_count {
    3 {
        set root_y [lindex $tap_y 1]
        set root [place_clock_run clock_spine $south $spine_x $band_y $spine_x $root_y]
        set half_pitch [expr {([lindex $tap_y 2] - [lindex $tap_y 0]) / 4}]
        foreach row {0 1 2} turn [list [expr {$root_y - $half_pitch}] [expr {$root_y + $half_pitch}] [expr {$root_y + $half_pitch}]] {
            set net [place_clock_buffer clock_branch_${row}_1 $spine_x $turn $root]
            set net [place_clock_buffer clock_branch_${row}_2 $spine_x [lindex $tap_y $row] $net]
            lappend row_taps $row $net
        }
    }
    4 {
        # Four rows: the root stands midway between rows 1 and 2, a branch
        # runs a row pitch north and south to a buffer midway between the
        # two rows of its half, and each of those drives half a pitch on to
        # its two taps.
        set root_y [expr {([lindex $tap_y 1] + [lindex $tap_y 2]) / 2}]
        set root [place_clock_run clock_spine $south $spine_x $band_y $spine_x $root_y]
        foreach half {south north} rows {{0 1} {2 3}} {
            lassign $rows low high
            set half_y [expr {([lindex $tap_y $low] + [lindex $tap_y $high]) / 2}]
            set half_net [place_clock_buffer clock_branch_$half $spine_x $half_y $root]
            foreach row $rows {
                set net [place_clock_buffer clock_branch_${row}_tap $spine_x [lindex $tap_y $row] $half_net]
                lappend row_taps $row $net
            }
        }
    }
    default {
        error "clock: the trunk is drawn for three or four lane rows, not $row_count"
    }
}

# Row taps
# Each tap drives a buffer at the pin end of each lane's run, the same
# distance to the west and to the east, and a buffer beside the tap that
# roots the tree of the top's own registers in that row. With the lane
# buffers beside the tap, each lane pin hung on a 74 um run of its own and
# saw a 115 ps slew, and the eight pins spread over 30 ps once routed.
set register_roots {}
set register_nets {}
foreach {row tap} $row_taps {
    foreach lane [lrange $lanes [expr {2 * $row}] [expr {2 * $row + 1}]] {
        lassign [[$lane findITerm $clock_port] getAvgXY] found pin_x pin_y
        set side [expr {$pin_x < $spine_x ? -1 : 1}]
        set x [expr {$pin_x - $side * $lane_buffer_offset}]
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

# Trunk nets
set trunk_nets {}
set trunk_insts {}
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]] && [$inst getMaster] eq $trunk_master} {
        lappend trunk_insts [$inst getName]
        lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
    }
}
lappend trunk_nets [$port_net getName]

# The builder hangs the register trees on the row taps, so those nets stay
# open to it. Every other trunk net is kept from the builder and from timing
# repair.
set tap_nets [lmap {row tap} $row_taps {$tap getName}]
foreach name $trunk_nets {
    if {$name ni $tap_nets} {
        set_dont_touch [get_nets $name]
    }
}

# The trunk gets twice the spacing, not the width. Double-width wires left 39
# Rect Only markers at their bends and via ends on M4 and M5, which take
# rectangles only, and were routed at the normal width in the end.
create_ndr -name clock_trunk -spacing *2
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

# Leaf clusters are kept small, as in the lane, so that every leaf buffer
# stands among its registers. On the eight-lane top the result edge slices
# hung on long leaf wires and read 84 ps of clock slew at TT (limit 60).
clock_tree_synthesis -clk_nets $tree_nets \
    -root_buf $register_buffer \
    -buf_list $tree_buffers \
    -sink_clustering_enable -sink_clustering_size 14 -sink_clustering_max_diameter 30

# Wire repair on the trees alone. The repair splits every clock net longer
# than its limit (151 um here) and stops at a kept one, so the trunk is open
# to it for this step, and the buffers that it puts on trunk nets are taken
# out again: they would make the lanes behind them late. Without the repair,
# the result edge slices hung on long leaf wires with a 300 ps clock slew at
# TT.
foreach name $trunk_nets {
    if {$name ni $tap_nets} {
        unset_dont_touch [get_nets $name]
    }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

proc wire_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match wire* [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# A run split more than once has buffers in series, so each net is cleared
# until no wire buffer hangs on it.
foreach name $trunk_nets {
    set net [$block findNet $name]
    while {[llength [set found [wire_buffers $net]]]} {
        foreach inst $found {
            set output [[$inst findITerm Y] getNet]
            set loads {}
            foreach load [$output getITerms] {
                if {[$load getInst] ne $inst} {
                    lappend loads $load
                }
            }
            puts "clock wire buffer [$inst getName] taken off trunk net $name"
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            foreach load $loads {
                $load connect $net
            }
        }
    }
}

# Trunk and row taps kept from here on. The buffers' supply pins are joined
# first, since global_connect leaves a kept instance alone.
global_connect
set_dont_touch [get_cells $trunk_insts]
foreach name $trunk_nets {
    set_dont_touch [get_nets $name]
}

# Leaf drivers beside their registers
# The builder stands some leaf buffers at a branch point of its tree rather
# than among their registers. In run 28 the row 0 correction registers hung
# on a buffer 38 to 67 um away and read 67.5 ps of clock slew at TT (limit
# 60). A leaf buffer further than leaf_offset from the median of its
# registers' clock pins is moved there, ahead of the balancing below, so that
# its delay line stands there too. The legaliser after this script gives it
# a site.
set leaf_reach [ord::microns_to_dbu $leaf_offset]
set leaf_moves 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            set xs {}
            break
        }
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        continue
    }
    set middle [expr {[llength $xs] / 2}]
    set x [lindex [lsort -integer $xs] $middle]
    set y [lindex [lsort -integer $ys] $middle]
    lassign [$inst getLocation] x0 y0
    set master [$inst getMaster]
    set x0 [expr {$x0 + [$master getWidth] / 2}]
    set y0 [expr {$y0 + [$master getHeight] / 2}]
    if {abs($x - $x0) + abs($y - $y0) <= $leaf_reach} {
        continue
    }
    puts [format "leaf %s moved %.1f um to its %d registers" [$inst getName] \
        [ord::dbu_to_microns [expr {abs($x - $x0) + abs($y - $y0)}]] [llength $xs]]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr leaf_moves
}
puts "leaf drivers moved to their registers: $leaf_moves"

# Leaf balancing
# The builder balances each listed net on its own, so the registers behind a
# clock gate come a gate and a tree later than those on the row's own tree
# (402 to 548 ps at the slow corner on the earlier top, with the row means
# balanced). Every leaf driver of core_clk registers that is early against
# the lanes' mean register arrival gets a line of delay buffers in front of
# its clock input. The lanes' registers see the clock lane_clock_mean_ps
# after their pins. All arrivals here are placement estimates.
proc clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# the clock port that a clock buffer or gate hangs from, through the tree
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
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst $driver
    }
}

# register clock pins by the instance that drives them
proc register_leaves {} {
    global block clock_port
    set leaves [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(SDF|DFF)} $master]} {
            continue
        }
        set clock [$inst findITerm CLK]
        set net [$clock getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict lappend leaves [[$iterm getInst] getName] [$inst getName]/CLK
            }
        }
    }
    set core_leaves [dict create]
    dict for {driver pins} $leaves {
        if {[clock_root [$block findInst $driver]] eq $clock_port} {
            dict set core_leaves $driver $pins
        }
    }
    return $core_leaves
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# one more delay buffer between a leaf driver and its clock input net
set delay_master [[ord::get_db] findMaster $delay_buffer]
set delay_count 0
proc add_delay {driver} {
    global block delay_master delay_count
    set inst [$block findInst $driver]
    set input [clock_input $inst]
    set net [$input getNet]
    lassign [$inst getLocation] x y
    incr delay_count
    set line [place_clock_buffer clock_delay_$delay_count [expr {$x + [$delay_master getWidth] / 2}] $y $net $delay_master]
    $input disconnect
    $input connect $line
}

estimate_parasitics -placement
set lane_pins [lmap lane $lanes {expr {"[$lane getName]/$clock_port"}}]
set lane_mean [expr {[mean_arrival $lane_pins] + $lane_clock_mean_ps}]

# Port registers
# Port budgets count from the mean register arrival, so a port register on
# a leaf later than the mean loses the difference from its hold slack (the
# eight-lane top's digit port registers sat 50 ps late and missed hold by
# 19 ps). Most port registers are behind clock gates, whose trees hang a gate
# and three levels below the row's register tree. A late leaf of port
# registers, or the gate in front of it, is hung on its row's register root
# instead, when it stands within reach of it; the balancing below then
# brings it up to the mean. Other leaves are treated alike once they are
# more than late_leaf_margin_ps late, which keeps the top's spread within
# the skew limit.
proc stream_port_registers {} {
    global block port_streams
    set registers {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp "^([join $port_streams |])" $name] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set nets [list [$bterm getNet]]
        for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[regexp {^(SDF|DFF)} $master]} {
                        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {D QN Q}} {
                            dict set registers [$inst getName] 1
                        }
                    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                        set other [expr {[$iterm isOutputSignal] ? "A" : "Y"}]
                        lappend next [[$inst findITerm $other] getNet]
                    }
                }
            }
            set nets [lsearch -all -inline -not -exact $next NULL]
        }
    }
    return [dict keys $registers]
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set port_leaves [dict create]
foreach name [stream_port_registers] {
    set leaf [driver_inst [[[$block findInst $name] findITerm CLK] getNet]]
    if {$leaf ne "NULL"} {
        dict set port_leaves [$leaf getName] 1
    }
}
set leaves [register_leaves]
set port_reach [ord::microns_to_dbu $port_root_reach]
set rehung [dict create]
estimate_parasitics -placement
dict for {driver pins} $leaves {
    set allowed [expr {[dict exists $port_leaves $driver] ? 0.0 : $late_leaf_margin_ps}]
    if {[mean_arrival $pins] <= $lane_mean + $allowed} {
        continue
    }
    set target [$block findInst $driver]
    set parent [driver_inst [[clock_input $target] getNet]]
    while {$parent ne "NULL" && ![string match ICG* [[$parent getMaster] getName]] &&
           [$parent getName] ni $trunk_insts && [lsearch -exact $register_roots $parent] < 0} {
        set parent [driver_inst [[clock_input $parent] getNet]]
    }
    if {$parent ne "NULL" && [string match ICG* [[$parent getMaster] getName]]} {
        set target $parent
    }
    if {[dict exists $rehung [$target getName]]} {
        continue
    }
    lassign [$target getLocation] x y
    set nearest 0
    for {set row 1} {$row < $row_count} {incr row} {
        if {abs($y - [lindex $tap_y $row]) < abs($y - [lindex $tap_y $nearest])} {
            set nearest $row
        }
    }
    lassign [[lindex $register_roots $nearest] getLocation] root_x root_y
    if {abs($x - $root_x) + abs($y - $root_y) > $port_reach} {
        puts "late leaf $driver is out of reach of row $nearest's register root"
        continue
    }
    set input [clock_input $target]
    $input disconnect
    $input connect [lindex $register_nets $nearest]
    dict set rehung [$target getName] $nearest
}
puts "late leaves: [dict size $rehung] leaves or gates hung on their row's register root"

set added [dict create]
dict for {driver pins} $leaves {
    dict set added $driver 0
}

# the clock buffers and gates above a driver, up to the port
proc clock_ancestors {driver} {
    global block
    set ancestors {}
    set inst [$block findInst $driver]
    while {1} {
        set input [clock_input $inst]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return $ancestors
        }
        set inst [driver_inst [$input getNet]]
        if {$inst eq "NULL"} {
            return $ancestors
        }
        lappend ancestors [$inst getName]
    }
}

# Each pass adds what a leaf's step calls for, taken as delay_step_ps until
# the pass after its first buffers measures it. Port leaves round down, so
# that they stay no later than the mean.
# A driver of registers can also drive other leaf drivers. A line in front
# of it delays those too, so a leaf below an early one waits for the next
# pass. With both lined in one pass, run 28's multiplier and read data
# registers came out up to 150 ps late (14 delay buffers in two lines, 568
# ps), and the top's skew was 172 ps.
set step [dict create]
for {set pass 1} {$pass <= 4} {incr pass} {
    estimate_parasitics -placement
    set counts [dict create]
    set before [dict create]
    dict for {driver pins} $leaves {
        set mean [mean_arrival $pins]
        dict set before $driver $mean
        set leaf_step [expr {[dict exists $step $driver] && [dict get $step $driver] > 0 ? [dict get $step $driver] : $delay_step_ps}]
        if {[dict exists $port_leaves $driver]} {
            set count [expr {int(floor(($lane_mean - $mean) / $leaf_step))}]
        } else {
            set count [expr {int(round(($lane_mean - $mean) / $leaf_step))}]
        }
        if {$count >= 1 && [dict get $added $driver] < $delay_line_limit} {
            dict set counts $driver $count
        }
    }
    set early 0
    set waiting 0
    dict for {driver count} $counts {
        set below_early 0
        foreach ancestor [clock_ancestors $driver] {
            if {[dict exists $counts $ancestor]} {
                set below_early 1
                break
            }
        }
        if {$below_early} {
            incr waiting
            continue
        }
        incr early
        set count [expr {min($count, $delay_line_limit - [dict get $added $driver])}]
        for {set i 0} {$i < $count} {incr i} {
            add_delay $driver
        }
        dict set added $driver [expr {[dict get $added $driver] + $count}]
        dict set step $driver -$count
    }
    puts [format "leaf balancing pass %d: %d of %d leaves early against %.1f ps, %d more below an early one" \
        $pass $early [dict size $leaves] $lane_mean $waiting]
    if {$early == 0} {
        break
    }
    estimate_parasitics -placement
    dict for {driver count} $step {
        if {$count < 0} {
            set mean [mean_arrival [dict get $leaves $driver]]
            dict set step $driver [expr {max(1.0, ($mean - [dict get $before $driver]) / -$count)}]
        }
    }
}

# report
estimate_parasitics -placement
set low 1e9
set high -1e9
dict for {driver pins} $leaves {
    foreach pin $pins {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
}
puts [format "top registers on core_clk: %d leaves, %d delay buffers, %.1f to %.1f ps against the lanes' mean %.1f ps" \
    [dict size $leaves] $delay_count $low $high $lane_mean]
set port_high -1e9
foreach driver [dict keys $port_leaves] {
    if {[dict exists $leaves $driver]} {
        set port_high [expr {max($port_high, [mean_arrival [dict get $leaves $driver]])}]
    }
}
puts [format "port register leaves: %d, latest %.1f ps against the mean %.1f ps" [dict size $port_leaves] $port_high $lane_mean]
foreach lane_pin $lane_pins {
    puts [format "lane pin %s: %.1f ps" $lane_pin [get_property [get_pins $lane_pin] arrival_max_rise]]
}
