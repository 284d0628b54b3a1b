# ksw_top8 synthesis: the six-lane top's script with KSW_TOP8 defined, which
# makes the top module ksw_top8 with eight lanes

# Every cell and net keeps its unit's instance path when the netlist is
# flattened, so that placement can find a unit's logic gates as well as its
# registers (flow/ksw_top8/place.tcl). Gates carry only private names until
# then, which the flattened netlist would number without their unit.
rename yosys yosys_plain
proc yosys {args} {
    switch [lindex $args 0] {
        read_slang {
            set args [linsert $args 1 -D KSW_TOP8]
        }
        flatten {
            yosys_plain rename -enumerate -pattern _%_
        }
    }
    yosys_plain {*}$args
}

source flow/ksw_top/synth.tcl
