# Abstract views of a hardened block for the level above it: the LEF, or the
# Liberty of one corner (VIEW = LEF, SS, FF or TT)

set block $::env(BLOCK)
set kit $::env(KIT)
set view $::env(VIEW)
set database $::env(VIEW_DB)
set views $::env(VIEWS)
source flow/$block/setup.tcl
set_thread_count $::env(THREADS)
file mkdir $views

if {$view eq "LEF"} {
    read_db $database
    write_abstract_lef -bloat_occupied_layers $views/$block.lef.tmp
    file rename -force $views/$block.lef.tmp $views/$block.lef
    exit
}

# Only the one corner is loaded: with several, write_timing_model gives every
# view the slow corner's delays.
if {$view ni {SS FF TT}} {
    error "lane_views: unknown view $view"
}
# Every flavour that the layout may hold, the repair's included: a cell
# without its Liberty has no arcs, and the view then loses the paths through it.
if {![info exists repair_flavours]} {
    set repair_flavours {}
}
foreach flavour [concat $vt_flavours $fixed_flavours $repair_flavours] {
    foreach path [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${flavour}VT_${view}_nldm_*.lib*]] {
        if {![string match *DFFHQN* $path]} {
            read_liberty $path
        }
    }
}

# The memories have a typical view only, which serves every corner.
foreach macro $macros {
    read_liberty $kit/lib/NLDM/$macro.lib
}
read_db $database

# Constraints without set_driving_cell, since write_timing_model would add
# the driver's delay to every arc of the view. The mode file sources its
# common file from its own folder, so both are copied.
set stripped $views/sdc
file mkdir $stripped
foreach path [glob constraints/$block.*.sdc] {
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
# insertion delay from the clock pin to the registers.
regexp {([0-9]+)_[^/]*$} [file tail $database] -> stage
set tree_built [expr {$stage >= 5}]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_sdc $stripped/$block.func.sdc
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# parasitics: extracted when a SPEF of this corner is given, else estimated
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${block}_$view -cell_name $block $views/${block}_$view.lib.tmp

# The model gives the pins no slew limit, so the top's repair and sign-off
# would not judge the slew that the top drives into a lane (up to 384 ps at
# SS on a trial route). Each input gets the kit cells' limit, in the model's
# ps.
set file [open $views/${block}_$view.lib.tmp]
set text [read $file]
close $file
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "lane_views: the timing model is not in ps"
}
set inputs [regsub -all -line {^(\s*)direction : input;$} $text "&\n\\1max_transition : 320;" text]
if {$inputs == 0} {
    error "lane_views: no input pin in the timing model"
}
set file [open $views/${block}_$view.lib.tmp w]
puts -nonewline $file $text
close $file
file rename -force $views/${block}_$view.lib.tmp $views/${block}_$view.lib
