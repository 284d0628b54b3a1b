# ECO stage: the hold and slew misses of the routed database, measured on its
# extracted parasitics, repaired by flow/lib/eco_repair.tcl

source flow/lib/open.tcl
set threads $::env(THREADS)

# Each step runs in a session of its own, since extraction drops the
# router's patches and a session holds one database.
proc session {script args} {
    global threads
    exec env {*}$args openroad -no_init -exit -threads $threads $script >@ stdout 2>@ stderr
}

proc misses {stage} {
    global out
    session flow/lib/extract.tcl EXTRACT_STAGE=$stage
    session flow/lib/eco_measure.tcl MEASURE_STAGE=$stage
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

# A copy keeps its source's date, so it is dated anew: make would otherwise
# take the stage for undone.
proc take {stage} {
    global out
    file copy -force $out/$stage.odb $out/6_eco.odb
    file mtime $out/6_eco.odb [clock seconds]
}

# Only hold and slew misses call for the stage: with none, the routed
# database goes on as it is.
lassign [misses 6_route] setup_before hold_before slew_before
if {$hold_before == 0 && $slew_before == 0} {
    take 6_route
    exit
}

# The repaired database is routed again in full and extracted. It is taken
# only if its route has no more markers and it misses fewer items in all;
# otherwise the routed database goes on and sign-off judges the misses above.
if {[catch {
    session flow/lib/eco_repair.tcl
    session flow/lib/route.tcl ROUTE_FROM=6_eco_grt ROUTE_TO=6_eco_route
    lassign [misses 6_eco_route] setup_after hold_after slew_after
} message]} {
    puts "eco: the repair failed ($message); the routed database goes on unchanged"
    take 6_route
    exit
}
set before [expr {$setup_before + $hold_before + $slew_before}]
set after [expr {$setup_after + $hold_after + $slew_after}]
set route_markers [markers 6_route]
set eco_markers [markers 6_eco_route]
if {$eco_markers > $route_markers || $after >= $before} {
    puts "eco: the repaired route has $eco_markers markers and $after misses against $route_markers and $before; the routed database goes on unchanged"
    take 6_route
} else {
    puts "eco: the repaired route has $eco_markers markers and $after misses against $route_markers and $before, and is taken"
    take 6_eco_route
}
