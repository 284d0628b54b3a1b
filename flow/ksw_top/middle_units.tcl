# Middle units
# A block's settings may name units (middle_units, instance patterns, less
# those in middle_exclude) that belong around the middle channel of the
# spine, clear of the result edge slices along its east side. A placement
# region cannot hold them: with the lanes placed, the global placer counts no
# free area in any region and stops converging (GPL-0302, density -0.02).
# Their registers are fixed there instead: the units' placement from a first
# global placement is mapped into the box and made legal, the registers are
# fixed at their places, and a second global placement draws the gates to them. The
# registers are released again before repair and legalisation.
proc middle_units_fix {} {
    global middle_units middle_exclude middle_density middle_east_reserve lane_cell lane_halo
    set block [ord::get_db_block]

    # spine and lane rows from the placed lanes
    set west_edge 0
    set east_edge [[$block getDieArea] xMax]
    set row_ys {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $lane_cell} {
            continue
        }
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MY"} {
            set west_edge [expr {max($west_edge, [$box xMax])}]
        } else {
            set east_edge [expr {min($east_edge, [$box xMin])}]
        }
        lappend row_ys [list [$box yMin] [$box yMax]]
    }
    set rows [lsort -unique -integer -index 0 $row_ys]
    set middle [expr {[llength $rows] / 2}]
    set centre [expr {([lindex $rows $middle-1 1] + [lindex $rows $middle 0]) / 2}]

    # members and their cell area
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set wanted 0
        foreach pattern $middle_units {
            if {[string match $pattern $name]} {
                set wanted 1
            }
        }
        foreach pattern $middle_exclude {
            if {[string match $pattern $name]} {
                set wanted 0
            }
        }
        if {$wanted} {
            lappend members $inst
            set master [$inst getMaster]
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    if {![llength $members]} {
        error "place: no instance matches the middle units $middle_units"
    }

    # A box over the spine's width, as tall as the members need at the density
    set halo [ord::microns_to_dbu $lane_halo]
    set x_low [expr {$west_edge + $halo}]
    set x_high [expr {$east_edge - $halo - [ord::microns_to_dbu $middle_east_reserve]}]
    set width [ord::dbu_to_microns [expr {$x_high - $x_low}]]
    set height [ord::microns_to_dbu [expr {$area / $middle_density / $width}]]
    set y_low [expr {$centre - $height / 2}]
    set y_high [expr {$centre + $height / 2}]
    # The members' spread, without their farthest tenth, maps onto the box.
    set xs [lsort -integer [lmap inst $members {lindex [$inst getLocation] 0}]]
    set ys [lsort -integer [lmap inst $members {lindex [$inst getLocation] 1}]]
    set count [llength $members]
    set from_x [lindex $xs [expr {$count / 20}]]
    set to_x [lindex $xs [expr {$count - 1 - $count / 20}]]
    set from_y [lindex $ys [expr {$count / 20}]]
    set to_y [lindex $ys [expr {$count - 1 - $count / 20}]]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set core_y [[$block getCoreArea] yMin]
    set fixed {}
    foreach inst $members {
        lassign [$inst getLocation] x y
        set x [expr {$x_low + ($x - $from_x) * ($x_high - $x_low) / max(1, $to_x - $from_x)}]
        set y [expr {$y_low + ($y - $from_y) * ($y_high - $y_low) / max(1, $to_y - $from_y)}]
        set x [expr {min(max($x, $x_low), $x_high - [[$inst getMaster] getWidth])}]
        set y [expr {min(max($y, $y_low), $y_high - $row_height)}]
        set x [expr {($x / $site_width) * $site_width}]
        set y [expr {$core_y + (($y - $core_y) / $row_height) * $row_height}]
        $inst setLocation $x $y
    }

    # Mapped places overlap, so the placement is made legal before the
    # registers are fixed at theirs.
    detailed_placement
    foreach inst $members {
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            $inst setPlacementStatus FIRM
            lappend fixed $inst
        }
    }
    puts [format "place: %d middle unit cells, %.0f um2, in %.2f x %.2f um at (%.2f, %.2f), %d registers fixed" \
        [llength $members] $area $width [ord::dbu_to_microns $height] \
        [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $y_low] [llength $fixed]]
    return $fixed
}

proc middle_units_release {fixed} {
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }
}
