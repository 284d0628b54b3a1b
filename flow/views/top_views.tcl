# Abstract views of the top for the chip: the LEF, or the Liberty of one
# corner (VIEW = LEF, SS, FF or TT)

set kit $::env(KIT)
set view $::env(VIEW)
set database $::env(VIEW_DB)
set views $::env(VIEWS)
source flow/[expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "ksw_top"}]/setup.tcl
# Both tops read the six-lane top's constraints (CONSTRAINT_DESIGN).
set constraint_design [expr {[info exists ::env(CONSTRAINT_DESIGN)] ? $::env(CONSTRAINT_DESIGN) : $design}]
set_thread_count $::env(THREADS)
file mkdir $views

if {$view eq "LEF"} {
    read_db $database
    write_abstract_lef -bloat_occupied_layers $views/$design.lef.tmp
    file rename -force $views/$design.lef.tmp $views/$design.lef
    exit
}

# Only the one corner is loaded: with several, write_timing_model gives every
# view the slow corner's delays.
if {$view ni {SS FF TT}} {
    error "top_views: unknown view $view"
}
if {![info exists repair_flavours]} {
    set repair_flavours {}
}
# the kit's releases that the layout stages read
foreach flavour [concat $vt_flavours $fixed_flavours $repair_flavours] {
    foreach name {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_[format $name ${flavour}VT $view]
    }
}

# The lanes link as cells of their own view of the same corner.
if {[info exists ::env(BLOCK_VIEWS)]} {
    set block_views $::env(BLOCK_VIEWS)
}
foreach name $blocks {
    read_liberty $block_views/${name}_$view.lib
}
read_db $database

# A cell without its Liberty has no arcs, and the view would lose the paths
# through it, so such a cell stops the run.
set missing {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master] && [llength [get_lib_cells -quiet */$master]] == 0} {
        lappend missing $master
    }
}
if {[llength $missing] > 0} {
    error "top_views: no $view Liberty for [lsort -unique $missing]"
}

# Constraints without set_driving_cell, since write_timing_model would add
# the driver's delay to every arc of the view. The mode file sources its
# common file from its own folder, so both are copied.
set stripped $views/sdc
file mkdir $stripped
foreach path [glob constraints/$constraint_design.*.sdc] {
    set source [open $path]
    set lines [split [read $source] \n]
    close $source
    set kept {}
    set dropping 0
    foreach line $lines {
        if {[regexp {^\s*set_driving_cell\M} $line]} {
            set dropping 1
        }
        if {!$dropping} {
            lappend kept $line
        }
        if {$dropping && ![string match {*\\} $line]} {
            set dropping 0
        }
    }
    set copy [open $stripped/[file tail $path] w]
    puts -nonewline $copy [join $kept \n]
    close $copy
}

# Stages from 5_cts on hold the tree, and the view's arcs then carry its
# insertion delay from the clock port to the registers and lane clock pins.
regexp {([0-9]+)_[^/]*$} [file tail $database] -> stage
set tree_built [expr {$stage >= 5}]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_sdc $stripped/$constraint_design.func.sdc
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# parasitics: extracted when the top's SPEF is given, else estimated
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib.tmp
file rename -force $views/${design}_$view.lib.tmp $views/${design}_$view.lib
