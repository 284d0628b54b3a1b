# Lane power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

proc add_straps {layer strap} {
    add_pdn_stripe -grid lane -layer $layer -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
        -offset [dict get $strap offset]
}

# The top level joins the lane from M7 onto the M6 straps, which are the
# lane's supply pins.
define_pdn_grid -name lane -voltage_domains Core -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_straps M5 $strap_m5
add_straps M6 $strap_m6
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# memories
# Their supply pins are M4 bars across the whole macro. The lane's M5 straps
# run over them and drop vias onto every bar they cross.
define_pdn_grid -name memories -voltage_domains Core -macro -cells $macros \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Supply pins on M6 only
# With the core on the die edge, pdngen also puts the M1 and M2 rail ends into
# the supply pins. The top level joins the lane on M6 alone, so each pin is
# made again from its M6 shapes.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        set shapes {}
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M6"} {
                lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set status [$pin getPlacementStatus]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $bterm]
        foreach shape $shapes {
            odb::dbBox_create $pin {*}$shape
        }
        $pin setPlacementStatus $status
    }
}
