# Synthesis of the top with the lanes as black boxes, run as:
# yosys -c flow/ksw_top/synth.tcl

# The lanes are hardened on their own and linked at the top by their views,
# so read_slang leaves them unelaborated. The shared synthesis script has no
# black box setting of its own, so its read_slang gets the flag here. The
# lane files it reads still name the lane's memories, whose Liberty is read
# as black boxes first.
set lane_settings [interp create]
$lane_settings eval {source flow/ksw_lane/setup.tcl}
set lane_macros [$lane_settings eval {set macros}]
interp delete $lane_settings

# The shared script maps multiplications with the Booth pass. The top's only
# one is the correction unit's t * u partial product (29 x 6 bits), which the
# plain array maps about 30 ps faster at the slow corner, so the top drops it.
rename yosys yosys_command
proc yosys {args} {
    if {[lindex $args 0] eq "synth"} {
        set args [lsearch -all -inline -not -exact $args -booth]
    }
    if {[lindex $args 0] eq "read_slang"} {
        foreach macro $::lane_macros {
            yosys_command read_liberty -lib $::kit/lib/NLDM/$macro.lib
        }
        set args [linsert $args 1 --blackboxed-module $::lane_cell]
    }
    yosys_command {*}$args
}

source flow/synth/synth.tcl
