# ksw_top power grid: rails and M5/M6 straps where the top has rows, M7 over
# everything and down to the lanes' M6 pins, M8 and M9 from the bumps

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Package bumps. Each rail has a bump every bump_pitch in both directions,
# and the two rails are interleaved on the diagonal, so the bump columns
# alternate VDD and VSS every half pitch. The array is centred on the die.
proc bump_sites {} {
    set die [[ord::get_db_block] getDieArea]
    set side [ord::dbu_to_microns [$die xMax]]
    set half [expr {$::bump_pitch / 2.0}]
    set count [expr {int($side / $half)}]
    set first [expr {($side - ($count - 1) * $half) / 2.0}]
    set sites {}
    for {set column 0} {$column < $count} {incr column} {
        set net [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
        for {set row [expr {$column % 2}]} {$row < $count} {incr row 2} {
            lappend sites [list $net [expr {$first + $column * $half}] [expr {$first + $row * $half}]]
        }
    }
    return $sites
}

# core grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
    -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
    -pitch $m8_pitch -offset $m8_offset

# M9 under the bumps: a group of straps under each column of pads, every
# other column VSS
set half [expr {$bump_pitch / 2.0}]
set first_column [lindex [lindex [bump_sites] 0] 1]
set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
foreach shift $m9_group {
    set offset [expr {$first_column + $shift - $core_x}]
    while {$offset < 0} {
        set offset [expr {$offset + $bump_pitch}]
    }
    add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$half - $m9_width}] \
        -pitch $bump_pitch -offset $offset -starts_with POWER
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes: the M7 straps cross their M6 supply pins. The cut pitch keeps the
# V6 arrays to the deck's spacing.
define_pdn_grid -name lanes -macro -cells $lane_cell -voltage_domains CORE \
    -halo [list $lane_halo $lane_halo $lane_halo $lane_halo] -grid_over_boundary
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Bump sites as the feed points of the sign-off configuration: under each
# pad, three points on each of its M9 straps. The grid ends at the core, so a
# pad at the die's edge loses the points that fall outside it (on the
# eight-lane top's 504.9 um die the outer straps stand 0.04 um outside).
set core [[ord::get_db_block] getCoreArea]
set core_low [expr {[ord::dbu_to_microns [$core xMin]] + $m9_width / 2}]
set core_high [expr {[ord::dbu_to_microns [$core xMax]] - $m9_width / 2}]
set sources [open $out/reports/power_sources.toml w]
foreach net {VDD VSS} {
    set points {}
    foreach site [bump_sites] {
        lassign $site site_net x y
        if {$site_net ne $net} {
            continue
        }
        foreach dx $m9_group {
            foreach dy $m9_group {
                set point_x [expr {$x + $dx}]
                set point_y [expr {$y + $dy}]
                if {min($point_x, $point_y) < $core_low || max($point_x, $point_y) > $core_high} {
                    continue
                }
                lappend points [format {["M9", %.3f, %.3f]} $point_x $point_y]
            }
        }
    }
    puts $sources "sources.$net = \[\n    [join $points ",\n    "],\n\]"
}
close $sources
