# Synthesis of one block to ASAP7 cells, run as: yosys -c flow/synth/synth.tcl

set block $::env(BLOCK)
set kit $::env(KIT)
set out $::env(OUT)
source flow/$block/setup.tcl

# slow corner Liberty, unpacked for ABC
set scratch $out/synth
file mkdir $scratch
set cell_libs {}
foreach flavour $vt_flavours {
    foreach path [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${flavour}VT_SS_nldm_*.lib*]] {
        if {[string match *DFFHQN* $path]} {
            continue
        }
        set plain $scratch/[string map {.gz {}} [file tail $path]]
        exec gzip -dcf $path > $plain
        lappend cell_libs $plain
    }
}
set main_flavour [lindex $vt_flavours 0]
set seq_lib [lsearch -inline $cell_libs *SEQ_${main_flavour}VT_SS*]

# kit cells and macros as black boxes
set box_libs $cell_libs
foreach flavour $fixed_flavours {
    lappend box_libs $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
}
foreach macro $macros {
    lappend box_libs $kit/lib/NLDM/$macro.lib
}
foreach lib $box_libs {
    yosys read_liberty -lib $lib
}

# RTL, package first, simulation models left out
set sources [list rtl/ksw_pkg.sv]
foreach path [lsort [glob rtl/*.sv]] {
    if {$path ni $sources} {
        lappend sources $path
    }
}
yosys read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design {*}$sources
yosys setattr -unset init
yosys hierarchy -check -top $design

# Kit cells that the RTL instantiates stay as they are. Module boundaries stay
# through mapping so that each unit can be counted, and constants still cross
# them (-hieropt).
yosys setattr -set keep 1 t:*_ASAP7_75t_*
yosys synth -top $design -booth -hieropt -run :fine
yosys synth -top $design -hieropt -noabc -extra-map +/choices/kogge-stone.v -run fine:check
yosys opt_clean -purge

# Flops carry their register's name. DFFHQx4 has no scan twin, so flops map to
# DFFHQN only.
yosys splitnets
yosys rename -wire t:\$_*DFF*
yosys dfflibmap -liberty $seq_lib -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4* -dont_use DFFHQNx3*
yosys opt

# logic mapping at the slow corner
set constraints [open $scratch/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$main_flavour"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
# ABC crashed in &nf on a merged library from the shared on-disk cache, and
# refuses the list when the buffer library comes first: read the files afresh,
# in name order.
yosys libcache -scl -disable
if {![info exists synth_delay_target_ps]} {
    set synth_delay_target_ps $clock_period_ps
}
yosys abc -D $synth_delay_target_ps {*}$liberty_args -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -constr $scratch/abc.constr
yosys setundef -zero
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$main_flavour H -locell TIELOx1_ASAP7_75t_$main_flavour L

# cells per unit
set stat_args {}
foreach lib $box_libs {
    lappend stat_args -liberty $lib
}
yosys tee -o $out/1_synth_cells.txt stat -top $design {*}$stat_args

# Units are the lane's own instances: each module's cells count for the unit
# that its instance path starts in.
proc add_to {name unit key value} {
    upvar $name units
    if {![dict exists $units $unit $key]} {
        dict set units $unit $key 0
    }
    dict set units $unit $key [expr {[dict get $units $unit $key] + $value}]
}
set units [dict create]
set report [open $out/1_synth_cells.txt]
while {[gets $report line] >= 0} {
    if {[regexp {^=== (\S+) ===$} $line -> module]} {
        set unit $design
        regexp "\\\$$design\\.(\[^.\]+)" $module -> unit
    } elseif {[regexp {^\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> count area type] && [info exists unit]} {
        if {$type in $macros} {
            add_to units $unit macros $count
        } elseif {[string match *_ASAP7_75t_* $type]} {
            add_to units $unit cells $count
            add_to units $unit area $area
        }
    } elseif {$line eq "=== design hierarchy ==="} {
        break
    }
}
close $report

set summary [open $out/1_synth_units.txt w]
puts $summary [format "%-16s %8s %10s %7s" unit cells "area um2" macros]
add_to units total cells 0
foreach unit [lsort [dict keys $units]] {
    if {$unit eq "total"} {
        continue
    }
    foreach key {cells area macros} {
        add_to units $unit $key 0
        add_to units total $key [dict get $units $unit $key]
    }
}
foreach unit [concat [lsort [lsearch -all -inline -not [dict keys $units] total]] total] {
    puts $summary [format "%-16s %8d %10.1f %7d" $unit [dict get $units $unit cells] \
        [dict get $units $unit area] [dict get $units $unit macros]]
}
close $summary

# flat netlist
yosys flatten
yosys opt_clean -purge
yosys insbuf -buf BUFx2_ASAP7_75t_$main_flavour A Y
yosys check -assert -mapped
yosys tee -o $out/1_synth_flat_cells.txt stat {*}$stat_args
yosys write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v.tmp
file rename -force $out/1_synth.v.tmp $out/1_synth.v
