# ksw_top8 synthesis: the six-lane top's script with KSW_TOP8 defined, which
# makes the top module ksw_top8 with eight lanes
rename yosys yosys_plain
proc yosys {args} {
    if {[lindex $args 0] eq "read_slang"} {
        set args [linsert $args 1 -D KSW_TOP8]
    }
    yosys_plain {*}$args
}

source flow/ksw_top/synth.tcl
