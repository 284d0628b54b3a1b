# ksw_top floorplan: lanes, rows, taps, blockages and pins

set block [ord::get_db_block]

# lanes by name, lane n being the nth
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_cell} {
        lappend lanes [$inst getName]
    }
}
set lanes [lsort -dictionary $lanes]
set lane_count [llength $lanes]
if {$lane_count == 0} {
    error "floorplan: no instance of $lane_cell"
}

set lane_master [[ord::get_db] findMaster $lane_cell]
set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]
set period [ord::microns_to_dbu $track_period]

proc snap_up {value step} {
    expr {(($value + $step - 1) / $step) * $step}
}

proc snap_down {value step} {
    expr {($value / $step) * $step}
}

# Lane rows step by a whole number of track periods, so the channel is what
# is left of its limit after that rounding.
set row_pitch [snap_down [expr {$lane_height + [ord::microns_to_dbu $channel_limit]}] $period]
set channel [expr {$row_pitch - $lane_height}]
set lane_rows [expr {($lane_count + 1) / 2}]
set stack_height [expr {($lane_rows - 1) * $row_pitch + $lane_height}]

# Square die, grown a row at a time until the lane stack and the spine fit
# in the core with every lane origin on the track period.
# A band of rows below the lane stack carries the clock from the south-west
# corner to the spine.
set row_height [ord::microns_to_dbu 0.27]
set margin [ord::microns_to_dbu $core_margin]
set band [ord::microns_to_dbu $clock_band]
set key_pins [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] key_*]]
set spine_for_cells [expr {$top_cell_area / $spine_density / [ord::dbu_to_microns [expr {$band + $stack_height}]]}]
set spine_for_keys [expr {$key_pins * $key_pin_pitch}]
set spine_min [ord::microns_to_dbu [expr {max($spine_for_cells, $spine_for_keys) + 2 * $lane_halo}]]
puts [format "floorplan: spine at least %.2f um for %.0f um2 of cells, %.2f um for %d key pins" \
    $spine_for_cells $top_cell_area $spine_for_keys $key_pins]
set side [snap_up [expr {2 * $margin + max($band + $stack_height, 2 * $lane_width + $spine_min)}] $row_height]
while 1 {
    set core_high [expr {$side - $margin}]
    set west_x [snap_up $margin $period]
    set east_x [snap_down [expr {$core_high - $lane_width}] $period]
    set south_y [snap_up [expr {$margin + $band}] $period]
    set spine_low [expr {$west_x + $lane_width}]
    set spine_high $east_x
    if {$spine_high - $spine_low >= $spine_min && $south_y + $stack_height <= $core_high} {
        break
    }
    incr side $row_height
}
initialize_floorplan -site $site \
    -die_area [lmap value [list 0 0 $side $side] {ord::dbu_to_microns $value}] \
    -core_area [lmap value [list $margin $margin $core_high $core_high] {ord::dbu_to_microns $value}]
source $kit/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f um square, spine %.3f um, channels %.3f um" \
    [ord::dbu_to_microns $side] [ord::dbu_to_microns [expr {$spine_high - $spine_low}]] \
    [ord::dbu_to_microns $channel]]

# Lane n in row n/2 from the south, even lanes in the west column and
# mirrored, so that every lane's pin edge faces the spine.
set index 0
foreach name $lanes {
    set row [expr {$index / 2}]
    set y [expr {$south_y + $row * $row_pitch}]
    if {$index % 2 == 0} {
        set x $west_x
        set orientation MY
    } else {
        set x $east_x
        set orientation R0
    }
    place_macro -macro_name $name -orientation $orientation \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -exact
    [$block findInst $name] setPlacementStatus FIRM
    create_blockage -region [lmap value [list $x $y [expr {$x + $lane_width}] [expr {$y + $lane_height}]] {
        ord::dbu_to_microns $value
    }]

    # No M7 wire along the lane's pin edge. A via from an M7 track just
    # inside the edge lands its M6 pad on the lane's M6 obstruction, and the
    # router left one such short on cfg_data[23] after 64 iterations.
    set inside [ord::microns_to_dbu $m7_edge_inside]
    set outside [ord::microns_to_dbu $m7_edge_outside]
    if {$orientation eq "MY"} {
        set edge [expr {$x + $lane_width}]
        set strip [list [expr {$edge - $inside}] [expr {$edge + $outside}]]
    } else {
        set strip [list [expr {$x - $outside}] [expr {$x + $inside}]]
    }
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
        [lindex $strip 0] $y [lindex $strip 1] [expr {$y + $lane_height}]
    incr index
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $lane_halo -halo_width_y $lane_halo -row_min_width $row_min_width

# Channels keep their rows for the repeaters that the result and digit wires
# crossing them may need, so only a soft blockage keeps other logic out.
set channels {}
for {set row 0} {$row < $lane_rows - 1} {incr row} {
    set low [expr {$south_y + $row * $row_pitch + $lane_height}]
    set high [expr {$low + $channel}]
    lappend channels [list $low $high]
    foreach {x_low x_high} [list $margin $spine_low $spine_high $core_high] {
        create_blockage -soft -region [lmap value [list $x_low $low $x_high $high] {
            ord::dbu_to_microns $value
        }]
    }
}

# Ports of one interface signal, lowest bit first
proc port_bits {base} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^${base}(\\\[\[0-9\]+\\\])?\$" [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {$names eq {}} {
        error "floorplan: no port $base"
    }
    lsort -dictionary $names
}

# Place pins in their order along one die edge, spread evenly over the span
# from low to high (DBU), dealt out over the layers in turn and each on a
# track of its layer.
proc place_pin_span {pins edge low high layers} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set tech [[ord::get_db] getTech]
    set layer_count [llength $layers]
    for {set layer_index 0} {$layer_index < $layer_count} {incr layer_index} {
        set layer_name [lindex $layers $layer_index]
        set layer [$tech findLayer $layer_name]
        set track_grid [$block findTrackGrid $layer]
        if {$edge in {west east}} {
            set coordinates [$track_grid getGridY]
        } else {
            set coordinates [$track_grid getGridX]
        }
        set tracks [lmap coordinate $coordinates {
            if {$coordinate < $low || $coordinate > $high} continue
            set coordinate
        }]
        set layer_pins {}
        for {set i $layer_index} {$i < [llength $pins]} {incr i $layer_count} {
            lappend layer_pins [lindex $pins $i]
        }
        set count [llength $layer_pins]
        set step [expr {$count > 1 ? [llength $tracks] / $count : 1}]
        if {$count > 1 && $step < 2} {
            error "floorplan: $count pins do not fit on $layer_name between $low and $high"
        }
        set first [expr {([llength $tracks] - ($count - 1) * $step - 1) / 2}]
        set width [ord::dbu_to_microns [$layer getWidth]]
        set index $first
        foreach pin $layer_pins {
            set track [ord::dbu_to_microns [lindex $tracks $index]]
            set inset [expr {$::pin_length / 2}]
            switch $edge {
                west  {set location [list [expr {[ord::dbu_to_microns [$die xMin]] + $inset}] $track]}
                east  {set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $inset}] $track]}
                south {set location [list $track [expr {[ord::dbu_to_microns [$die yMin]] + $inset}]]}
                north {set location [list $track [expr {[ord::dbu_to_microns [$die yMax]] - $inset}]]}
            }
            if {$edge in {west east}} {
                set size [list $::pin_length $width]
            } else {
                set size [list $width $::pin_length]
            }
            place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size \
                -force_to_die_boundary
            incr index $step
        }
    }
}

# clock at the south-west corner
place_pin_span [port_bits $clock_port] south $margin [expr {$margin + $period}] {M5}

# Digit stream on the west edge, in the channel that leads to the middle of
# the spine.
set middle [lindex $channels [expr {$lane_rows / 2 - 1}]]
place_pin_span [concat [port_bits digit_valid] [port_bits digit_ready] [port_bits digit_data]] \
    west {*}$middle {M4}

# Key streams on the north edge at the end of the spine, one group per lane,
# the west column's lanes in the west half.
set key_width [expr {[llength [port_bits key_data]] / $lane_count}]
set key_pins {}
foreach parity {0 1} {
    for {set lane $parity} {$lane < $lane_count} {incr lane 2} {
        lappend key_pins key_valid\[$lane\] key_ready\[$lane\]
        for {set bit 0} {$bit < $key_width} {incr bit} {
            lappend key_pins key_data\[[expr {$lane * $key_width + $bit}]\]
        }
    }
}
place_pin_span $key_pins north $spine_low $spine_high {M5}

# Result streams on the east edge, in the channels between the east lanes.
# Each lane's stream stays whole in one channel, lanes in order from the
# south (3, 2 and 3 lanes for eight lanes in three channels): a stream split
# over two channels left its edge slice's shared control with wires over a
# lane, where no horizontal track is free.
set result_width [expr {[llength [port_bits result_data]] / $lane_count}]
set channel_count [llength $channels]
set channel_pins [lrepeat $channel_count {}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set channel [expr {int(round(($lane + 0.5) * $channel_count / $lane_count - 0.5))}]
    set pins [lindex $channel_pins $channel]
    lappend pins result_valid\[$lane\] result_ready\[$lane\]
    for {set bit 0} {$bit < $result_width} {incr bit} {
        lappend pins result_data\[[expr {$lane * $result_width + $bit}]\]
    }
    lset channel_pins $channel $pins
}
# A channel of three lanes has 198 pins, which M4 and M6 alone cannot hold
# at every second track, so M2 takes a third of them.
foreach span $channels pins $channel_pins {
    place_pin_span $pins east {*}$span {M4 M6 M2}
}

# APB, resets and test ports on the south edge at the end of the spine
set south_pins {}
foreach base {core_rst_n apb_rst_n apb_clk apb_psel apb_penable apb_pwrite apb_paddr
              apb_pwdata apb_pstrb apb_pprot apb_prdata apb_pready apb_pslverr
              scan_en test_mode scan_in scan_out} {
    lappend south_pins {*}[port_bits $base]
}
place_pin_span $south_pins south $spine_low $spine_high {M5}

# every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] has no place"
    }
}
