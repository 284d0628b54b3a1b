# Session set-up shared by the layout stages: settings, kit views, corners

set block $::env(BLOCK)
set kit $::env(KIT)
set out $::env(OUT)
source flow/$block/setup.tcl
set_thread_count $::env(THREADS)
file mkdir $out/reports

# libraries for both corners
# The kit's file names carry a release date; these are the releases that the
# platform configuration names.
proc cell_libraries {flavour process} {
    global kit
    set files {}
    foreach name {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        lappend files $kit/lib/NLDM/asap7sc7p5t_[format $name ${flavour}VT $process]
    }
    return $files
}

# STA-1212: the kit's timing groups from output ports
suppress_message STA 1212
if {![info exists repair_flavours]} {
    set repair_flavours {}
}
set layout_flavours [concat $vt_flavours $fixed_flavours $repair_flavours]
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
    foreach flavour $layout_flavours {
        foreach path [cell_libraries $flavour $process] {
            read_liberty -corner $corner $path
        }
    }

    # The memories have a typical view only, which serves both corners.
    foreach macro $macros {
        read_liberty -corner $corner $kit/lib/NLDM/$macro.lib
    }

    # hardened blocks, from their own runs
    if {[info exists blocks]} {
        foreach name $blocks {
            read_liberty -corner $corner $block_views/${name}_$process.lib
        }
    }
}

# physical views, for the first stage; later stages carry them in the database
proc read_physical_views {} {
    global kit layout_flavours macros
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach flavour $layout_flavours {
        read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $kit/lef/$macro.lef
    }
    global blocks block_views
    if {[info exists blocks]} {
        foreach name $blocks {
            read_lef $block_views/$name.lef
        }
    }
}

set main_flavour [lindex $vt_flavours 0]
set tap_cell TAPCELL_ASAP7_75t_$main_flavour

proc read_stage {name} {
    global out
    read_db $out/$name.odb
}

proc write_stage {name} {
    global out
    write_db $out/$name.odb.tmp
    file rename -force $out/$name.odb.tmp $out/$name.odb
}

# A block may name test ports (free_test_ports) that the flow times and
# repairs free of the constraints' case analysis, so that their nets get
# buffered and the shift paths get hold repair. Sign-off holds them per mode.
proc read_constraints {} {
    global free_test_ports
    if {![file exists $::env(SDC)]} {
        error "constraints $::env(SDC) not found"
    }
    read_sdc $::env(SDC)
    if {[info exists free_test_ports]} {
        foreach port $free_test_ports {
            unset_case_analysis [get_ports $port]
        }
    }
}

# Cells that the resizer may not pick: the kit's thin cells, scan flops and
# clock gates (placed only by scan insertion and the RTL), and the flavours
# kept for instantiated cells.
proc set_flow_dont_use {} {
    global fixed_flavours
    set patterns {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
    foreach flavour $fixed_flavours {
        lappend patterns *_ASAP7_75t_$flavour
    }
    foreach pattern $patterns {
        set_dont_use [get_lib_cells */$pattern]
    }
}

# The platform estimates clock wires at 51 ohm/um, and the tree runs on M5 at
# 19, so clock nets take M5's values.
proc set_flow_parasitics {} {
    global kit min_routing_layer max_routing_layer min_clock_layer
    source $kit/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $min_routing_layer-$max_routing_layer \
        -clock $min_clock_layer-$max_routing_layer
}

# timing and size at both corners
proc report_stage {name} {
    global out
    set prefix $out/reports/$name
    report_checks -path_delay max -scenes slow -group_path_count 5 \
        -fields {slew capacitance fanout} -digits 1 > $prefix.setup_slow.rpt
    report_checks -path_delay min -scenes fast -group_path_count 5 \
        -fields {slew capacitance fanout} -digits 1 > $prefix.hold_fast.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
    report_cell_usage -file $prefix.cells.rpt
    report_design_area

    set summary [open $prefix.summary.txt w]

    # cell flavours, taps and macros left out
    set flavours [dict create]
    set counted 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
            dict incr flavours $flavour
            incr counted
        }
    }
    foreach flavour [lsort [dict keys $flavours]] {
        set line [format "flavour %-3s %6d cells %5.1f%%" $flavour [dict get $flavours $flavour] \
            [expr {100.0 * [dict get $flavours $flavour] / $counted}]]
        puts $line
        puts $summary $line
    }

    foreach corner {slow fast} {
        foreach check {max min} {
            set wns [sta::worst_slack -scene $corner -$check]
            set tns [sta::total_negative_slack -scene $corner -$check]
            set line [format "%-5s %-5s worst slack %8.1f ps   total negative slack %10.1f ps" \
                $corner [dict get {max setup min hold} $check] $wns $tns]
            puts $line
            puts $summary $line
        }
    }
    close $summary
}
