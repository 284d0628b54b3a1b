# Clock arrival at the lanes' clock pins at SS against the specification's
# budget: at most 330 ps from the top's clock port (350 ps in the eight-lane
# derivative, whose settings give it), matched within 20 ps

set block [expr {[info exists ::env(PINS_BLOCK)] ? $::env(PINS_BLOCK) : "ksw_top"}]
set kit $::env(KIT)
set database $::env(PINS_DB)
source flow/$block/setup.tcl
if {![info exists lane_pin_limit_ps]} {
    set lane_pin_limit_ps 330.0
}

# one corner, the lanes by their Liberty view
suppress_message STA 1212
foreach flavour [concat $vt_flavours $fixed_flavours $repair_flavours] {
    foreach path [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${flavour}VT_SS_nldm_*.lib*]] {
        if {![string match *DFFHQN* $path]} {
            read_liberty $path
        }
    }
}
read_liberty $block_views/${lane_cell}_SS.lib
read_db $database
set ::clock_tree_built 1
read_sdc constraints/ksw_top.func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# extracted parasitics when given, else placement estimates
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(PINS_SPEF)] && $::env(PINS_SPEF) ne ""} {
    read_spef $::env(PINS_SPEF)
    set parasitics "extracted ($::env(PINS_SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set arrivals {}
foreach inst [get_cells -filter "ref_name == $lane_cell"] {
    set pin [get_pins [get_full_name $inst]/$clock_port]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
        puts "lane_pins: no clock arrival at [get_full_name $pin]"
        exit 1
    }
    lappend arrivals $arrival
    puts [format "%-28s %6.1f ps" [get_full_name $pin] $arrival]
}
if {[llength $arrivals] == 0} {
    puts "lane_pins: no instance of $lane_cell"
    exit 1
}
set low [tcl::mathfunc::min {*}$arrivals]
set high [tcl::mathfunc::max {*}$arrivals]
set verdict pass
if {$high > $lane_pin_limit_ps || $high - $low > 20.0} {
    set verdict fail
}
puts [format "lane clock pins of %s at SS, %s, no derates: %.1f to %.1f ps, spread %.1f ps, limit %.0f ps and 20 ps: %s" \
    $database $parasitics $low $high [expr {$high - $low}] $lane_pin_limit_ps $verdict]
exit [expr {$verdict eq "pass" ? 0 : 1}]
