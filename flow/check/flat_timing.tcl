# Flat timing of a top (ksw_top, or FLAT_TOP) with every lane linked as its netlist, one mode and one corner a session (sta)

set started [clock seconds]
foreach variable {MODE CORNER FLAT_OUT TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF} {
    if {![info exists ::env($variable)]} {
        puts "FLAT TIMING FAIL: $variable is not set"
        exit 1
    }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(FLAT_OUT)
set kit build/kit/asap7
if {[info exists ::env(KIT)]} {
    set kit $::env(KIT)
}
file mkdir $out
set name flat_timing.$mode.$corner
set summary [open $out/$name.txt w]
set misses {}

proc say {line} {
    global summary
    puts $line
    puts $summary $line
    flush $summary
}

proc miss {line} {
    global misses
    lappend misses $line
    say "MISS $line"
}

# Stops the session with the reason in the summary, for anything that keeps
# the check from running to its end.
proc stop {line} {
    global summary
    say "FLAT TIMING FAIL: $line"
    close $summary
    exit 1
}

# Runs a reading command. Its warnings (a net or pin that the design lacks,
# a constraint that matches nothing) count as misses.
proc read_checked {label args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        stop "$label: $message"
    }
    set warnings [regexp -all -inline -line {^Warning.*$} $text]
    if {[llength $warnings]} {
        miss "[llength $warnings] warnings from $label, first [lrange $warnings 0 2]"
    }
}

proc elapsed {step} {
    global started
    say [format "  %-24s at %4d s" $step [expr {[clock seconds] - $started}]]
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# Both tops read the six-lane constraints, which take the lane count from the ports.
set top [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "ksw_top"}]
say "flat timing of $top, mode $mode, corner $corner"

# OpenROAD links a netlist only against physical views, so the lanes could
# not link as modules there.
if {[info commands ::ord::get_db] ne ""} {
    stop "run this check in sta, not in openroad"
}
if {$mode ni {func shift}} {
    stop "mode '$mode' is neither func nor shift"
}
if {$corner ni {SS FF}} {
    stop "corner '$corner' is neither SS nor FF"
}
set sdc constraints/ksw_top.$mode.sdc

# inputs
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set lane_netlist $::env(LANE_NETLIST)
set lane_spef $::env(LANE_SPEF)
set estimate [expr {$top_spef eq "none"}]
set inputs [list $top_netlist $lane_netlist $lane_spef $sdc]
if {!$estimate} {
    lappend inputs $top_spef
}
foreach path $inputs {
    if {![file isfile $path]} {
        stop "input $path not found"
    }
}
say "top netlist  $top_netlist"
say "top SPEF     [expr {$estimate ? {none: no top parasitics, estimate, not sign-off} : $top_spef}]"
say "lane netlist $lane_netlist"
say "lane SPEF    $lane_spef"
say "constraints  $sdc"

# Limits of the specification in ps. A run may tighten them, never relax them.
set insertion_limit 595.0
set skew_limit 100.0
foreach {variable limit} {FLAT_INSERTION_LIMIT insertion_limit FLAT_SKEW_LIMIT skew_limit} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set value $::env($variable)
        if {![string is double -strict $value] || $value > [set $limit]} {
            stop "$variable=$value is no tighter than the specification's [set $limit] ps"
        }
        set $limit $value
    }
}

# libraries of this corner alone
# Cell flavours of both levels, as the flow reads them; the kit's file names
# carry the releases that the platform configuration names.
source flow/$top/setup.tcl
set flavours [concat $vt_flavours $fixed_flavours]
source flow/ksw_lane/setup.tcl
set flavours [lsort -unique [concat $flavours $vt_flavours $fixed_flavours $repair_flavours]]
suppress_msg 1212
set libraries {}
foreach flavour $flavours {
    foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                     SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        lappend libraries $kit/lib/NLDM/asap7sc7p5t_[format $pattern ${flavour}VT $corner]
    }
}

# The memories have a typical view only, which serves both corners.
foreach macro $macros {
    lappend libraries $kit/lib/NLDM/$macro.lib
}
foreach path $libraries {
    if {![file isfile $path]} {
        stop "Liberty $path not found"
    }
    read_liberty $path
}
say "libraries    [llength $libraries] Liberty files, flavours [join $flavours {, }] at $corner, memories [join $macros {, }] typical only"
if {[llength [get_lib_cells -quiet */ksw_lane]]} {
    stop "a Liberty view of ksw_lane is loaded; the lanes must link as netlists"
}

# link
read_verilog $lane_netlist
read_verilog $top_netlist
if {![link_design $top]} {
    stop "$top does not link"
}
elapsed linked

# Cells without a Liberty view become black boxes at the link.
set unlinked {}
foreach instance [get_cells -hierarchical *] {
    if {![get_property $instance is_hierarchical] && [get_property $instance liberty_cell] eq "NULL"} {
        lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
    }
}
say "unlinked instances: [llength $unlinked]"
if {[llength $unlinked]} {
    stop "[llength $unlinked] unlinked instances, first [lrange $unlinked 0 4]"
}

# Lane instances by query. Their count must equal the number of lanes that
# the top's ports carry (one key stream each).
set lanes {}
foreach instance [get_cells -filter "ref_name == ksw_lane" *] {
    if {![get_property $instance is_hierarchical]} {
        stop "[get_full_name $instance] is not linked as a module"
    }
    lappend lanes [get_full_name $instance]
}
set lanes [lsort -dictionary $lanes]
set key_streams [llength [get_ports key_valid*]]
say "lanes: [llength $lanes] instances of ksw_lane linked as netlists, [join $lanes {, }]"
if {![llength $lanes] || [llength $lanes] != $key_streams} {
    stop "[llength $lanes] lane instances for $key_streams key streams"
}

# parasitics
if {!$estimate} {
    read_checked "the top SPEF" read_spef $top_spef
}
foreach lane $lanes {
    read_checked "the lane SPEF on $lane" read_spef -path $lane $lane_spef
}
elapsed "parasitics read"

# Drivers without parasitics, by level. A driver that has no load (a dummy
# clock load's output, an unused memory output bit) has nothing to time and
# is counted apart. A partly annotated driver counts at the level of the
# loads that its parasitics miss.
proc lane_of {pin_name} {
    global lanes
    foreach lane $lanes {
        if {[string first "$lane/" $pin_name] == 0} {
            return $lane
        }
    }
    return top
}

proc load_count {pin} {
    set loads 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr loads
            }
        }
        $edges finish
    }
    return $loads
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set report [open $out/$name.annotation.rpt w]
puts -nonewline $report $annotation
close $report
set counts [dict create]
set drivers [dict create unannotated {} partial {}]
set missed [dict create]
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set section unannotated
        dict set counts $section $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set section partial
        dict set counts $section $count
    } elseif {[regexp {^ (\S+)$} $line -> driver] && $section ne ""} {
        dict lappend drivers $section $driver
    } elseif {[regexp {^  (\S+)$} $line -> load] && $section eq "partial"} {
        dict lappend missed $driver $load
    } elseif {[string trim $line] ne ""} {
        stop "unparsed line in report_parasitic_annotation: '$line'"
    }
}
foreach section {unannotated partial} {
    if {![dict exists $counts $section] || [dict get $counts $section] != [llength [dict get $drivers $section]]} {
        stop "report_parasitic_annotation gave no count of $section drivers, or not their list"
    }
}
set unloaded 0
set without [dict create top 0 lanes 0]
set examples [dict create top {} lanes {}]
foreach section {unannotated partial} {
    foreach driver [dict get $drivers $section] {
        set pin [sta::find_pin $driver]
        if {$pin eq "NULL" || $pin eq ""} {
            stop "driver $driver of report_parasitic_annotation not found"
        }
        if {$section eq "unannotated"} {
            if {[load_count $pin] == 0} {
                incr unloaded
                continue
            }
            set levels [list [lane_of $driver]]
        } else {
            if {![dict exists $missed $driver]} {
                stop "report_parasitic_annotation lists no missing load of $driver"
            }
            set levels [lsort -unique [lmap load [dict get $missed $driver] {lane_of $load}]]
        }
        set level [expr {$levels eq "top" ? "top" : "lanes"}]
        dict incr without $level
        dict lappend examples $level "$driver ($section)"
    }
}
say [format "parasitics: %d drivers without, %d partly without; with a load: top %d, lanes %d; %d without a load not counted" \
    [dict get $counts unannotated] [dict get $counts partial] [dict get $without top] [dict get $without lanes] $unloaded]
if {[dict get $without lanes]} {
    miss "[dict get $without lanes] drivers with a load in a lane lack parasitics, first [lrange [dict get $examples lanes] 0 4]"
}
if {[dict get $without top] && !$estimate} {
    miss "[dict get $without top] drivers with a load in the top lack parasitics, first [lrange [dict get $examples top] 0 4]"
}

# constraints
# As in the flow, the first reading sets the mode's case analysis and counts
# port budgets from the ideal edge; the second, with the tree taken as built,
# counts them from the mean arrival at the registers. Both come after the
# parasitics, which that mean needs.
read_checked "the constraints" read_sdc $sdc

# Clock gates held open
# OpenSTA disables the clock arc of an ICG whose ENA or SE is held at 1, so
# its registers get no clock (in shift mode, every gated register). Such
# inputs are disconnected in this session and the gate passes the clock.
# Being constant, they start no timed path.
set opened {}
foreach gate [get_cells -hierarchical -filter "is_clock_gate == 1" *] {
    foreach pin [get_pins -of_objects $gate] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]
            && [sta::pin_sim_logic_value $pin] eq "1"} {
            lappend opened $pin
        }
    }
}
foreach pin $opened {
    disconnect_pin [get_nets -of_objects $pin] $pin
}
say "clock gates: [llength $opened] enable inputs held at 1 are disconnected, so that their gates pass the clock"

set ::clock_tree_built 1
read_checked "the constraints with the tree built" read_sdc $sdc
set_propagated_clock [all_clocks]

# The top's constraints see the lanes as blocks. Inside them, the memories
# have only a typical view and get 10% each way, as in the lane's own
# constraints.
set memory_cells [get_lib_cells -quiet [lmap macro $macros {string cat */ $macro}]]
if {[llength $memory_cells] != [llength $macros]} {
    stop "the memories' Liberty cells are not all loaded"
}
set_timing_derate -early -cell_delay 0.90 $memory_cells
set_timing_derate -late -cell_delay 1.10 $memory_cells
set_cmd_units -time ps
elapsed "constraints read"

# slack by capture clock
# One path a group gives each clock's worst slack; every failing endpoint
# of each group gives the totals.
proc slack_by_clock {delay} {
    set worst [dict create]
    set total [dict create]
    set failing [dict create]
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set clock [$end target_clk]
        set clock [expr {$clock eq "NULL" ? "unclocked" : [sta::get_name $clock]}]
        set slack [ps [$end slack]]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
            dict set worst $clock $slack
        }
        dict set total $clock 0.0
        dict set failing $clock 0
    }
    foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000000 -endpoint_path_count 1] {
        set clock [$end target_clk]
        set clock [expr {$clock eq "NULL" ? "unclocked" : [sta::get_name $clock]}]
        set slack [ps [$end slack]]
        if {$slack < 0} {
            dict set total $clock [expr {[dict get $total $clock] + $slack}]
            dict incr failing $clock
        }
    }
    return [list $worst $total $failing]
}

say "slack with clocks propagated, in ps"
foreach delay {max min} check {setup hold} {
    lassign [slack_by_clock $delay] worst total failing
    foreach clock [sta::all_clocks] {
        set clock_name [sta::get_name $clock]
        if {![dict exists $worst $clock_name]} {
            miss "$check: no path is captured by $clock_name"
        }
    }
    foreach clock [lsort [dict keys $worst]] {
        set line [format "  %-5s %-10s WNS %9.1f  TNS %11.1f  failing endpoints %6d" $check $clock \
            [dict get $worst $clock] [dict get $total $clock] [dict get $failing $clock]]
        say $line
        if {[dict get $worst $clock] < 0} {
            miss "$check slack of $clock [format %.1f [dict get $worst $clock]] ps"
        }
    }

    # The design's own figures must agree with the groups'.
    set design_worst [worst_slack -$delay]
    set group_worst [tcl::mathfunc::min {*}[dict values $worst]]
    if {abs($design_worst - $group_worst) > 0.01} {
        stop "$check worst slack $design_worst ps of the design differs from $group_worst ps of the path groups"
    }
    report_checks -path_delay $delay -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
        > $out/$name.$check.rpt
}
elapsed "slack"

# clock sinks
# Every register and memory clock pin of each clock, lanes included.
set sinks [dict create]
foreach clock [sta::all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set sinks [get_full_name $pin] [list register $pin [sta::get_name $clock]]
    }
}
foreach macro $macros {
    foreach instance [get_cells -hierarchical -filter "ref_name == $macro" *] {
        foreach pin [get_pins -of_objects $instance] {
            if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
                dict set sinks [get_full_name $pin] [list memory $pin core_clk]
            }
        }
    }
}

# Registers that no clock reaches, or that get no clock arrival, go untimed.
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $sinks [get_full_name $pin]]} {
        lappend unclocked [get_full_name $pin]
    }
}
set no_arrival {}
dict for {pin_name entry} $sinks {
    set arrival [get_property [lindex $entry 1] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        lappend no_arrival $pin_name
        dict unset sinks $pin_name
    }
}
say "registers: [llength [all_registers -clock_pins]] clock pins, [llength $unclocked] reached by no clock, [llength $no_arrival] without a clock arrival"
if {[llength $unclocked]} {
    miss "[llength $unclocked] register clock pins are reached by no clock, first [lrange $unclocked 0 4]"
}
if {[llength $no_arrival]} {
    miss "[llength $no_arrival] register and memory clock pins get no clock arrival, first [lrange $no_arrival 0 4]"
}
if {![llength [lsearch -all -index 2 [dict values $sinks] core_clk]]} {
    stop "core_clk reaches no register"
}

# The clock path of each sink, traced back through the clock network to its
# source: the buffers and inverters on it, and its inversions. Drivers are
# remembered, since sinks share most of their path.
set traced [dict create]
proc trace_clock {pin} {
    global traced
    if {[dict exists $traced $pin]} {
        return [dict get $traced $pin]
    }
    set found {}
    set edges [[lindex [$pin vertices] end] in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {wire combinational} || ![sta::is_clock [$edge from_pin]]} {
            continue
        }
        lassign [trace_clock [$edge from_pin]] repeaters inversions source
        if {[$edge role] eq "combinational"} {
            set instance [get_cells -of_objects $pin]
            if {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
                incr repeaters
            }
        }
        if {[$edge sense] eq "negative_unate"} {
            incr inversions
        }
        set found [list $repeaters $inversions $source]
        break
    }
    $edges finish
    if {![llength $found]} {
        set found [list 0 0 [get_full_name $pin]]
    }
    dict set traced $pin $found
    return $found
}

# Clock paths with no buffer at all stand for a tree that is not built yet.
set ideal [dict create]
set unbuffered [dict create]
set inverted {}
set foreign {}
set clock_ports [dict create]
foreach clock [sta::all_clocks] {
    dict set clock_ports [sta::get_name $clock] [get_full_name [get_property $clock sources]]
}
dict for {pin_name entry} $sinks {
    lassign $entry kind pin clock
    lassign [trace_clock $pin] repeaters inversions source
    if {$source ne [dict get $clock_ports $clock]} {
        lappend foreign "$pin_name (from $source)"
    }
    if {$inversions % 2} {
        lappend inverted $pin_name
    }
    if {$repeaters == 0} {
        dict lappend unbuffered "$clock [lane_of $pin_name]" $pin_name
    }
    set paths [[lindex [$pin vertices] end] path_iterator rise max]
    while {[$paths has_next]} {
        if {[string match "*(clock ideal)*" [[$paths next] tag]]} {
            dict lappend ideal "$clock [lane_of $pin_name]" $pin_name
            break
        }
    }
    $paths finish
}
elapsed "clock paths traced"
if {[llength $foreign]} {
    stop "[llength $foreign] sinks are clocked from elsewhere than their clock's port, first [lrange $foreign 0 2]"
}
if {[llength $inverted]} {
    stop "[llength $inverted] sinks see their clock inverted, which this check does not measure, first [lrange $inverted 0 2]"
}

foreach clock [sta::all_clocks] {
    set propagated [$clock is_propagated]
    set period [get_property $clock period]
    set clock [sta::get_name $clock]
    set count [llength [lsearch -all -index 2 [dict values $sinks] $clock]]
    say [format "clock %s: period %.1f ps, %s, %d register and memory clock pins" $clock $period \
        [expr {$propagated ? "propagated" : "ideal"}] $count]
    if {!$propagated} {
        miss "$clock is ideal"
    }
    foreach {label found} [list "with an ideal clock" $ideal "reached through no clock buffer" $unbuffered] {
        set total 0
        set parts {}
        foreach level [concat top $lanes] {
            if {[dict exists $found "$clock $level"]} {
                set pins [dict get $found "$clock $level"]
                incr total [llength $pins]
                lappend parts "$level [llength $pins]"
                set first [lindex $pins 0]
            }
        }
        say "  sinks $label: $total[expr {$total ? " ([join $parts {, }])" : ""}]"
        if {$total} {
            miss "$total sinks of $clock $label, for example $first"
        }
    }
}

# insertion delay and skew
# Latency is the design's own, without the constraints' derates. It counts
# from the core_clk port: the port's driving cell stands for the level above,
# so the earliest arrival at a load of the port's net is taken off, as the
# lane's own clock report does.
unset_timing_derate
set port_arrival 1e9
foreach vertex [[sta::find_pin core_clk] vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "wire"} {
            set port_arrival [expr {min($port_arrival, [get_property [$edge to_pin] arrival_max_rise])}]
        }
    }
    $edges finish
}
if {$port_arrival == 1e9} {
    stop "the core_clk port drives no load"
}

set table [open $out/$name.clock_sinks.tsv w]
puts $table "pin\tkind\tlevel\tlatency_ps\tbuffers"
set latencies [dict create]
set measured {}
dict for {pin_name entry} $sinks {
    lassign $entry kind pin clock
    if {$clock ne "core_clk"} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        stop "no arrival of core_clk at $pin_name"
    }
    set latency [expr {$arrival - $port_arrival}]
    set level [lane_of $pin_name]
    lappend measured [list $latency $pin_name $kind $level]
    dict lappend latencies $level $latency
    puts $table [format "%s\t%s\t%s\t%.1f\t%d" $pin_name $kind $level $latency [lindex [trace_clock $pin] 0]]
}
close $table
set measured [lsort -real -index 0 $measured]
lassign [lindex $measured 0] minimum minimum_pin minimum_kind
lassign [lindex $measured end] maximum maximum_pin maximum_kind
set skew [expr {$maximum - $minimum}]
elapsed "latency"

say [format "insertion delay of core_clk at %s, from the port, no derates (driving cell and port net %.1f ps left out)" $corner $port_arrival]
foreach level [concat top $lanes] {
    if {![dict exists $latencies $level]} {
        continue
    }
    set values [dict get $latencies $level]
    say [format "  %-18s %6d sinks  min %6.1f  mean %6.1f  max %6.1f ps" $level [llength $values] \
        [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
say [format "  min %.1f ps at %s (%s)" $minimum $minimum_pin $minimum_kind]
say [format "  max %.1f ps at %s (%s)" $maximum $maximum_pin $maximum_kind]
say [format "  skew %.1f ps over %d register and memory clock pins" $skew [llength $measured]]

# The specification's limits hold at the slow corner; the fast one is reported.
if {$corner eq "SS"} {
    say [format "limits: insertion at most %.1f ps, skew at most %.1f ps, judged at SS" $insertion_limit $skew_limit]
    if {$maximum > $insertion_limit} {
        miss [format "insertion delay %.1f ps at %s, limit %.1f ps" $maximum $maximum_pin $insertion_limit]
    }
    if {$skew > $skew_limit} {
        miss [format "skew %.1f ps, limit %.1f ps" $skew $skew_limit]
    }
} else {
    say [format "limits: insertion %.1f ps and skew %.1f ps are judged at SS; reported only at %s" $insertion_limit $skew_limit $corner]
}

# verdict
elapsed "end"
if {[llength $misses]} {
    say "FLAT TIMING FAIL: [llength $misses] misses, $mode $corner[expr {$estimate ? ", estimate without top parasitics" : ""}]"
    close $summary
    exit 1
}
if {$estimate} {
    say "FLAT TIMING ESTIMATE: no miss in $mode $corner, but without top parasitics; estimate, not sign-off"
} else {
    say "FLAT TIMING PASS: $mode $corner"
}
close $summary
