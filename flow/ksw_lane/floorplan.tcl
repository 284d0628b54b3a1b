# Lane floorplan: outline, memories, keep-outs, taps and pins

initialize_floorplan -site $site -die_area $outline -core_area $outline
source $kit/openRoad/make_tracks.tcl

# The rails on the die edge would lie half outside the die, where the grid
# builder drops their vias (PDN-0195), so the first and last rows stay empty
# and every rail is inside.
set die [[ord::get_db_block] getDieArea]
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
        odb::dbRow_destroy $row
    }
}

set die_width [lindex $outline 2]
set die_height [lindex $outline 3]

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Memory origins sit on the 0.048 um M4 track grid in y, so that their
# pins, which repeat at 0.288 um, meet routing tracks.
set track_m4 0.048

# key banks
# Both banks stand at the north edge with their pin edges facing a shared
# 10 um column. The west bank is mirrored. West of it stay about 19 um of
# rows for the key and result registers at the pins.
set column_width 10.0
set bank_west_x 24.192
proc macros_of {master count} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names] != $count} {
        error "expected $count $master, found [llength $names]"
    }
    return [lsort -dictionary $names]
}

set banks [macros_of fakeram_256x64 2]
set bank_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x64] getWidth]]
set bank_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x64] getHeight]]
set bank_y [snap_down [expr {$die_height - $bank_height}] $track_m4]
place_macro -macro_name [lindex $banks 0] -location [list $bank_west_x $bank_y] -orientation MY -exact
place_macro -macro_name [lindex $banks 1] \
    -location [list [expr {$bank_west_x + $bank_width + $column_width}] $bank_y] -orientation R0 -exact

# accumulators
# Stacked against the east edge with their pins facing west, the upper one
# flush with the north edge. The rows below them stay full width.
set accumulators [macros_of fakeregfile_128x64 2]
set accumulator_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_128x64] getWidth]]
set accumulator_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_128x64] getHeight]]
set accumulator_x [expr {$die_width - $accumulator_width}]
set accumulator_gap 0.96
set upper_y [snap_down [expr {$die_height - $accumulator_height}] $track_m4]
set lower_y [expr {$upper_y - $accumulator_height - $accumulator_gap}]
place_macro -macro_name [lindex $accumulators 0] -location [list $accumulator_x $upper_y] -orientation R0 -exact
place_macro -macro_name [lindex $accumulators 1] -location [list $accumulator_x $lower_y] -orientation R0 -exact

# keep-outs and taps
# Rows are cut 5 um beside each memory and 2 um above and below it. The 5 um
# fills the bank column, which then carries routing only, and keeps a clear
# band in front of the accumulator pins.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# pins
# Every signal pin is on the west edge, grouped by interface from south to
# north. Slots alternate between M6 and M4 tracks that repeat every 0.192 um,
# the common pitch of both layers, so that the pins land on the top level's
# tracks when the lane origin is on that grid. M6 slots under a power strap
# are skipped. The clock takes the slot nearest the middle of the edge.
set pin_length 0.240
set pin_width {M4 0.024 M6 0.032}

proc under_strap {y margin} {
    global strap_m6
    set period [dict get $strap_m6 pitch]
    set low [dict get $strap_m6 offset]
    set high [expr {$low + 2 * [dict get $strap_m6 width] + [dict get $strap_m6 spacing]}]
    set phase [expr {fmod($y, $period)}]
    return [expr {$phase > $low - $margin && $phase < $high + $margin}]
}

# Slots stay 1 um clear of the south and north edges: the router found no
# way into an M6 pin at the die corner (DRT-0255).
set edge_clearance 1.0
set slots {}
for {set base 0.0} {$base + 0.192 < $die_height} {set base [expr {$base + 0.192}]} {
    set y6 [expr {$base + 0.016}]
    set y4 [expr {$base + 0.108}]
    if {$y6 < $edge_clearance || $y4 > $die_height - $edge_clearance} {
        continue
    }
    if {![under_strap $y6 0.1]} {
        lappend slots [list M6 $y6]
    }
    lappend slots [list M4 $y4]
}

# clock slot
set middle [expr {$die_height / 2}]
set clock_slot {}
foreach slot $slots {
    if {[lindex $slot 0] eq "M6" && ($clock_slot eq "" ||
        abs([lindex $slot 1] - $middle) < abs([lindex $clock_slot 1] - $middle))} {
        set clock_slot $slot
    }
}
set clock_index [lsearch -exact $slots $clock_slot]
set slots [lreplace $slots [expr {$clock_index - 1}] [expr {$clock_index + 1}]]

# ports in interface order
set ordered {}
foreach {group patterns} $pin_groups {
    foreach pattern $patterns {
        foreach port [lsort -dictionary [lmap object [get_ports $pattern] {get_full_name $object}]] {
            if {$port ni $ordered} {
                lappend ordered $port
            }
        }
    }
}
foreach port [lmap object [get_ports *] {get_full_name $object}] {
    if {$port ni $ordered && $port ne $clock_port} {
        error "port $port belongs to no pin group"
    }
}

proc place_west_pin {port slot} {
    global pin_length pin_width
    lassign $slot layer y
    place_pin -pin_name $port -layer $layer -location [list [expr {$pin_length / 2}] $y] \
        -pin_size [list $pin_length [dict get $pin_width $layer]]
}

place_west_pin $clock_port $clock_slot
set step [expr {double([llength $slots]) / [llength $ordered]}]
for {set index 0} {$index < [llength $ordered]} {incr index} {
    place_west_pin [lindex $ordered $index] [lindex $slots [expr {int($index * $step)}]]
}
