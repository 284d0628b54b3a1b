# Clock arrival at every sink of the block at the slow corner, against the
# specification's budget from the block's clock pin

set block $::env(BLOCK)
set kit $::env(KIT)
set out $::env(OUT)
set database $::env(CLOCK_DB)
source flow/$block/setup.tcl
set_thread_count $::env(THREADS)
file mkdir $out/reports

# one corner alone, as sign-off reads it; the slow one unless named
set corner SS
if {[info exists ::env(CLOCK_CORNER)]} {
    set corner $::env(CLOCK_CORNER)
}
suppress_message STA 1212
if {![info exists repair_flavours]} {
    set repair_flavours {}
}
foreach flavour [concat $vt_flavours $fixed_flavours $repair_flavours] {
    foreach path [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${flavour}VT_${corner}_nldm_*.lib*]] {
        if {![string match *DFFHQN* $path]} {
            read_liberty $path
        }
    }
}
foreach macro $macros {
    read_liberty $kit/lib/NLDM/$macro.lib
}
read_db $database
read_sdc $::env(SDC)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Routed databases are timed on their extracted parasitics when given.
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Latency is the design's own, without the constraints' derates.
unset_timing_derate

# Latency counts from the block's clock pin. The input's driving cell stands
# for the level above, so its delay is taken off: the earliest arrival at a
# load of the pin's net, less that net's wire.
set pin_arrival 1e9
foreach load [get_pins -of_objects [get_nets $clock_port]] {
    if {[get_property $load direction] eq "input"} {
        set pin_arrival [expr {min($pin_arrival, [get_property $load arrival_max_rise])}]
    }
}

# sinks: register and memory clock pins, and clock gate inputs
set sinks {}
foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_register_clock] && ![string match */CLK [get_full_name $pin]]} {
        continue
    }
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
        continue
    }
    set arrival [expr {$arrival - $pin_arrival}]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} {
        set kind gate
    } elseif {$master in $macros} {
        set kind memory
    } else {
        set kind register
    }
    lappend sinks [list [get_full_name $pin] $kind $arrival]
}

lassign $::env(CLOCK_BUDGET) low high skew_limit

set name [file rootname [file tail $database]].clock_sinks_$corner
set table [open $out/reports/$name.tsv w]
puts $table "pin\tkind\tlatency_ps"
set summary [open $out/reports/$name.txt w]
set outside 0
set stats [dict create]
foreach sink [lsort -real -index 2 $sinks] {
    lassign $sink pin kind arrival
    puts $table [format "%s\t%s\t%.1f" $pin $kind $arrival]
    dict lappend stats $kind $arrival
    if {$kind ne "gate"} {
        dict lappend stats timed $arrival
        if {$arrival < $low || $arrival > $high} {
            incr outside
        }
    }
}
close $table

proc say {channel line} {
    puts $line
    puts $channel $line
}
say $summary "clock sinks of $database at $corner, $parasitics, no derates"
say $summary [format "latency from the pin %s: the driving cell and the pin net take %.1f ps, left out" $clock_port $pin_arrival]
foreach kind {register memory gate timed} {
    if {![dict exists $stats $kind]} {
        continue
    }
    set values [dict get $stats $kind]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    say $summary [format "%-8s %5d sinks  min %6.1f  mean %6.1f  max %6.1f  spread %6.1f ps" $kind \
        [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

# histogram of register and memory arrivals, 10 ps bins
set bins [dict create]
foreach value [dict get $stats timed] {
    dict incr bins [expr {int(floor($value / 10.0)) * 10}]
}
foreach bin [lsort -integer [dict keys $bins]] {
    say $summary [format "  %4d-%4d ps %6d" $bin [expr {$bin + 10}] [dict get $bins $bin]]
}

set values [dict get $stats timed]
set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
# The budget holds at the slow corner; other corners are reported only.
set verdict pass
if {$outside > 0 || $spread > $skew_limit} {
    set verdict fail
}
if {$corner ne "SS"} {
    set verdict "reported only"
}
say $summary [format "budget %g to %g ps, spread at most %g ps: %d sinks outside, spread %.1f ps, %s" \
    $low $high $skew_limit $outside $spread $verdict]
close $summary
if {$verdict eq "fail"} {
    exit 1
}
