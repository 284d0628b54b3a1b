# ksw_top8 ECO stage: the hold and slew misses of the routed database,
# measured on its extracted parasitics and repaired on it, first by swapping
# the flavour of the cells on each hold-missing path (flow/ksw_top8/
# eco_swap.tcl), which moves no wire, then, for what is left, by new cells
# with only their nets routed again (flow/ksw_top8/eco_repair.tcl)
#
# The six-lane top's stage (flow/lib/eco.tcl) repairs its global-route
# database and routes it again in full. The derivative's route takes about
# two and a half hours (run 39), so neither step here routes it in full. A
# step's database is taken only with fewer misses than the one before it,
# and a rerouted one only with no more markers.

source flow/lib/open.tcl
set threads $::env(THREADS)

proc session {script log args} {
    global threads
    exec env {*}$args openroad -no_init -exit -threads $threads -log $log $script >@ stdout 2>@ stderr
}

proc misses {stage} {
    global out
    session flow/lib/extract.tcl $out/logs/${stage}_extract.log EXTRACT_STAGE=$stage
    session flow/lib/eco_measure.tcl $out/logs/${stage}_measure.log MEASURE_STAGE=$stage
    set channel [open $out/reports/$stage.misses]
    set counts [read $channel]
    close $channel
    return $counts
}

proc markers {stage} {
    global out
    set channel [open $out/reports/$stage.drc.rpt]
    set count [regexp -all {violation type} [read $channel]]
    close $channel
    return $count
}

proc take {stage} {
    global out
    file copy -force $out/$stage.odb $out/6_eco.odb
    file mtime $out/6_eco.odb [clock seconds]
}

lassign [misses 6_route] setup_before hold_before slew_before
if {$hold_before == 0 && $slew_before == 0} {
    take 6_route
    exit
}

set before [expr {$setup_before + $hold_before + $slew_before}]
if {[catch {session flow/ksw_top8/eco_swap.tcl $out/logs/6_eco_swap.log SWAP_FROM=6_route} message]} {
    puts "eco: the swaps failed ($message)"
    set after $before
} else {
    lassign [misses 6_eco_swap] setup_swap hold_swap slew_swap
    set after [expr {$setup_swap + $hold_swap + $slew_swap}]
}
if {$after < $before && $setup_swap <= $setup_before} {
    puts "eco: the swapped database has $after misses against $before"
    set best 6_eco_swap
    lassign [list $setup_swap $hold_swap $slew_swap] setup_before hold_before slew_before
} else {
    puts "eco: the swaps left $after misses against $before, and the routed database goes on"
    set best 6_route
}
if {$hold_before == 0 && $slew_before == 0} {
    take $best
    exit
}

# The router stops with DRT-1231 on a pin that it finds no access to, even
# on a net that the repair left alone (run 39: the scan enable pin of a key
# slice register, after three iterations). Such pins' nets lose their wires
# too, and the repair runs again, twice at most.
set pins {}
set repaired 0
for {set try 1} {$try <= 3 && !$repaired} {incr try} {
    set log $out/logs/6_eco_repair_$try.log
    if {[catch {session flow/ksw_top8/eco_repair.tcl $log ECO_FROM=$best ECO_PINS=$pins} message]} {
        set channel [open $log]
        set text [read $channel]
        close $channel
        set found [concat [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $text] \
            [regexp -all -inline {No access point for (\S+)/(\S+) } $text]]
        if {![llength $found]} {
            puts "eco: the repair failed ($message); $best goes on"
            take $best
            exit
        }
        foreach {all inst_name term_name} $found {
            lappend pins $inst_name/$term_name
        }
        puts "eco: try $try found no access to [llength $found] pins, whose nets are routed again"
    } else {
        set repaired 1
    }
}
if {!$repaired} {
    puts "eco: the repair did not route; $best goes on"
    take $best
    exit
}

lassign [misses 6_eco_route] setup_after hold_after slew_after
set before [expr {$setup_before + $hold_before + $slew_before}]
set after [expr {$setup_after + $hold_after + $slew_after}]
set route_markers [markers 6_route]
set eco_markers [markers 6_eco_route]
if {$eco_markers > $route_markers || $after >= $before} {
    puts "eco: the repaired route has $eco_markers markers and $after misses against $route_markers and $before; $best goes on"
    take $best
} else {
    puts "eco: the repaired route has $eco_markers markers and $after misses against $route_markers and $before, and is taken"
    take 6_eco_route
}
