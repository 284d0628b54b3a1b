# Hand-off constraints of one level, mode and corner with every port budget
# resolved, and the check that they time the final database as ours do
# (SDC_ROLE = write or check)

foreach name {BLOCK KIT MODE CORNER SDC_ROLE VIEW_DB VIEW_SPEF RESOLVED_SDC SLACKS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "resolved_sdc: $name is not set"
    }
}
set block $::env(BLOCK)
set kit $::env(KIT)
set mode $::env(MODE)
set corner $::env(CORNER)
set role $::env(SDC_ROLE)
set resolved $::env(RESOLVED_SDC)
set slacks $::env(SLACKS)
source flow/$block/setup.tcl
# Both tops read the six-lane top's constraints (CONSTRAINT_DESIGN).
set constraint_design [expr {[info exists ::env(CONSTRAINT_DESIGN)] ? $::env(CONSTRAINT_DESIGN) : $block}]
set constraints constraints/$constraint_design.$mode.sdc
if {$role ni {write check}} {
    error "resolved_sdc: unknown role $role"
}
if {$corner ni {SS TT FF}} {
    error "resolved_sdc: unknown corner $corner"
}

# libraries of this corner alone, the kit's releases that the layout reads
suppress_message STA 1212
if {![info exists repair_flavours]} {
    set repair_flavours {}
}
foreach flavour [concat $vt_flavours $fixed_flavours $repair_flavours] {
    foreach name {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_[format $name ${flavour}VT $corner]
    }
}

# The memories have a typical view only, which serves every corner.
foreach macro $macros {
    read_liberty $kit/lib/NLDM/$macro.lib
}
if {[info exists blocks]} {
    if {[info exists ::env(BLOCK_VIEWS)]} {
        set block_views $::env(BLOCK_VIEWS)
    }
    foreach name $blocks {
        read_liberty $block_views/${name}_$corner.lib
    }
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# Clock gates held open
# The kit's clock gates time their clock arc only while their enables are
# free, so OpenSTA stops the clock at a gate whose enable is held at 1 (in
# shift mode, every gate), where sign-off passes it. Such inputs are
# disconnected in both sessions, as in the flat timing check, and being
# constant they start no timed path. The check disconnects the pins that
# the first session found before it reads the written file: disconnected
# after it, on the lane in shift mode, they left the functional paths timed.
proc held_enables {} {
    set found {}
    foreach gate [get_cells -filter "is_clock_gate == 1" *] {
        foreach pin [get_pins -of_objects $gate] {
            if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]
                && [sta::pin_sim_logic_value $pin] eq "1"} {
                lappend found [get_full_name $pin]
            }
        }
    }
    return $found
}

proc disconnect {pins} {
    foreach name $pins {
        set pin [get_pins $name]
        disconnect_pin [get_nets -of_objects $pin] $pin
    }
    puts "clock gates: [llength $pins] enable inputs held at 1 disconnected"
}

# constraints
# Ours are read as sign-off reads them, with the tree built, so that each
# budget counts from the register nearest the mean arrival at this corner.
# A first reading gives the held enables. The SPEF is read again after the
# constraints, because OpenSTA times a load set after the parasitics wrongly
# until then.
if {$role eq "write"} {
    read_sdc $constraints
    set opened [held_enables]
    disconnect $opened
    set ::clock_tree_built 1
    read_sdc $constraints
    write_sdc -no_timestamp -digits 4 $resolved.tmp
} else {
    set file [open $slacks]
    set expected {}
    set opened {}
    foreach line [split [string trim [read $file]] \n] {
        if {[regexp {^open (\S+)$} $line -> pin]} {
            lappend opened $pin
        } else {
            lappend expected $line
        }
    }
    close $file
    disconnect $opened
    sta::redirect_string_begin
    set failed [catch {read_sdc $resolved} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed || [regexp {WARNING|ERROR} $text]} {
        puts "RESOLVED SDC FAIL $block $mode $corner: $resolved does not read cleanly[expr {$failed ? ": $message" : ""}]"
        exit 1
    }
}
read_spef $::env(VIEW_SPEF)
set_cmd_units -time ps

# Recovery, removal and clock gating checks are timed, as sign-off times
# them, so that the reset inputs' bound and the gate enables show at the ports.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The written file carries our units and the line that names its source.
if {$role eq "write"} {
    set file [open $resolved.tmp]
    set text [read $file]
    close $file
    set header "# $block, $mode mode, $corner corner: $constraints as read on the final\n"
    append header "# database by make views (flow/views/resolved_sdc.tcl), port budgets resolved\n"
    append header "set_units -time ps -capacitance fF\n"
    if {![regsub -line {^current_design \S+$} $text "&\n$header" text]} {
        error "resolved_sdc: no current_design line from write_sdc"
    }
    set file [open $resolved.tmp w]
    puts -nonewline $file $text
    close $file
}

# Every command in the file must be one of these SDC commands, with no path
# of this machine, and every port budget must name its clock and reference
# pin. Gives the reference pins of each clock.
proc references {path} {
    set sdc_commands {current_design set_units create_clock set_clock_uncertainty set_propagated_clock
        set_input_delay set_output_delay set_case_analysis set_timing_derate set_driving_cell set_load
        set_max_delay set_false_path}
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set command ""
    set found {}
    foreach line $lines {
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        set word [lindex [regexp -inline {^\s*(\S*)} $command] 1]
        if {$word ne "" && ![string match #* $word] && $word ni $sdc_commands} {
            error "unexpected command '$word'"
        }
        if {[regexp {(^|[\s\{\"])/[A-Za-z]} $command]} {
            error "a path in [string trim $command]"
        }
        if {$word in {set_input_delay set_output_delay}} {
            if {![regexp {\-clock \[get_clocks \{(\S+)\}\].*\-reference_pin \[get_pins \{(\S+)\}\]} $command -> clock pin]} {
                error "a budget without its reference pin: [string trim $command]"
            }
            dict set found $clock $pin 1
        }
        set command ""
    }
    if {![dict size $found]} {
        error "no port budget"
    }
    return $found
}

if {[catch {references [expr {$role eq "write" ? "$resolved.tmp" : $resolved}]} found]} {
    puts "RESOLVED SDC FAIL $block $mode $corner: $found"
    exit 1
}

# slacks
# Worst setup and hold, and the worst of each at every port, in ps; none
# where nothing is timed.
proc ps {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return none
    }
    return [format %.4f $value]
}

set lines {}
lappend lines "worst setup [ps [sta::worst_slack -max]]" "worst hold [ps [sta::worst_slack -min]]"
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set object [get_ports $port]
    lappend lines "port $port setup [ps [get_property $object slack_max]] hold [ps [get_property $object slack_min]]"
}

if {$role eq "write"} {
    # reference pins and their clock arrival, midway between early and late,
    # with the mean arrival that they stand for
    set file [open $slacks w]
    puts $file [join [concat [lmap pin $opened {string cat "open " $pin}] $lines] \n]
    close $file
    dict for {clock pins} $found {
        if {[dict size $pins] != 1} {
            error "resolved_sdc: $clock has [dict size $pins] reference pins: [dict keys $pins]"
        }
        set pin [lindex [dict keys $pins] 0]
        set object [get_pins $pin]
        set arrival [expr {([get_property $object arrival_max_rise] + [get_property $object arrival_min_rise]) / 2}]
        puts [format "reference %s %s %s %s %s arrival %.1f ps, mean %.1f ps" $block $mode $corner $clock $pin \
            $arrival [mean_clock_arrival $clock]]
    }
    file rename -force $resolved.tmp $resolved
    exit
}

# The check compares every line with the one that our constraints gave.
proc values {line} {
    if {[regexp {^worst (setup|hold) (\S+)$} $line -> check slack]} {
        return [list "worst $check" $slack]
    }
    if {[regexp {^port (\S+) setup (\S+) hold (\S+)$} $line -> port setup hold]} {
        return [list "port $port" $setup $hold]
    }
    return {}
}

set failures {}
set timed 0
if {[llength $expected] != [llength $lines]} {
    lappend failures "[llength $lines] lines against [llength $expected] from our constraints"
}
foreach want $expected got $lines {
    set ours [values $want]
    set theirs [values $got]
    if {![llength $ours]} {
        lappend failures "unparsed line '$want'"
        continue
    }
    if {[lindex $theirs 0] ne [lindex $ours 0]} {
        lappend failures "'$got' where our constraints gave '$want'"
        continue
    }
    set differ 0
    set slack 0
    foreach a [lrange $ours 1 end] b [lrange $theirs 1 end] {
        if {$a eq "none" || $b eq "none" ? $a ne $b : abs($a - $b) > 0.1} {
            set differ 1
        }
        if {$a ne "none"} {
            set slack 1
        }
    }
    if {$differ} {
        lappend failures "'$got' where our constraints gave '$want'"
    }
    if {$slack && [string match port* [lindex $ours 0]]} {
        incr timed
    }
}
foreach check {setup hold} {
    if {[lsearch -exact $lines "worst $check none"] >= 0} {
        lappend failures "no worst $check slack"
    }
}
if {!$timed} {
    lappend failures "no port has a slack"
}
set summary "$block $mode $corner: setup [lindex [lindex $lines 0] 2] ps, hold [lindex [lindex $lines 1] 2] ps, $timed of [expr {[llength $lines] - 2}] ports with a slack"
if {[llength $failures]} {
    puts "RESOLVED SDC FAIL $summary, [llength $failures] faults, first: [join [lrange $failures 0 4] {; }]"
    exit 1
}
puts "RESOLVED SDC PASS $summary, all within 0.1 ps of our constraints"
