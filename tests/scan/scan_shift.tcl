#!/usr/bin/env tclsh
# Scan shift simulation of a stitched netlist with the kit's cell models

set options [dict create -top "" -netlist "" -models "" -out build/dft/scan_shift -self_test 0 -settle 128]
foreach {key value} $argv {
    if {![dict exists $options $key]} {
        puts stderr "scan_shift: unknown option $key"
        exit 2
    }
    dict set options $key $value
}
if {[dict get $options -top] eq "" || [dict get $options -netlist] eq ""} {
    puts stderr "usage: tclsh tests/scan/scan_shift.tcl -top MODULE -netlist {TOP.v BLOCK.v ...}"
    puts stderr "       \[-models {MACRO.v ...}\] \[-out FOLDER\] \[-self_test 1\] \[-settle EDGES\]"
    puts stderr "-self_test 1 also runs a copy with one chain cut, which must fail."
    exit 2
}
set top [dict get $options -top]
set out [file normalize [dict get $options -out]]
set here [file dirname [file normalize [info script]]]
file mkdir $out

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Kit models, read at run time. The kit ships them for the R flavour only, so
# each other flavour used gets a renamed copy under the build folder, with its
# own names for the shared primitives. Flop outputs get 1 ns of delay, since
# with zero-delay models a flop behind more clock buffers than its neighbour
# would take the neighbour's new value.
proc kit_models {netlist_text out} {
    set folder $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
    set files [glob $folder/asap7sc7p5t_*_RVT_TT_*.v]
    if {[llength $files] != 5} {
        error "expected five model files in $folder, found [llength $files]"
    }
    set flavours [lsort -unique [regexp -all -inline {_ASAP7_75t_(?:SL|L|R)\M} $netlist_text]]
    set models {}
    foreach flavour [lsort -unique [concat $flavours _ASAP7_75t_R]] {
        set tag [string range $flavour 11 end]
        foreach path $files {
            set text [read_file $path]
            if {[string match *SEQ* $path]} {
                set text [regsub -all -line {^(\s*)buf \((QN?), } $text {\1buf #1 (\2, }]
            }
            if {$tag ne "R"} {
                set text [string map [list _ASAP7_75t_R $flavour altos_ altos_${tag}_] $text]
            }
            set copy $out/models_$tag/[file tail $path]
            file mkdir [file dirname $copy]
            write_file $copy $text
            lappend models $copy
        }
    }
    return $models
}

# Modules of the netlists, each as {ports scan_flops children}. Ports are
# {direction msb lsb name range}; plain string matching keeps this fast on
# large netlists.
proc netlist_modules {text} {
    set modules {}
    set names {}
    foreach {whole name} [regexp -all -inline -line {^\s*module\s+([A-Za-z_]\w*)} $text] {
        lappend names $name
    }
    set current ""
    foreach line [split $text \n] {
        set words [regexp -inline -all {\S+} $line]
        set first [lindex $words 0]
        if {$first eq "module"} {
            set current [lindex [split [lindex $words 1] "("] 0]
            dict set modules $current [dict create ports {} flops 0 children {}]
            continue
        }
        if {$current eq "" || $first eq ""} {
            continue
        }
        if {$first eq "endmodule"} {
            set current ""
        } elseif {$first in {input output}} {
            if {[regexp {^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)\s*;} $line -> direction range msb lsb port]} {
                if {$range eq ""} {
                    set msb 0
                    set lsb 0
                }
                dict with modules $current {
                    lappend ports [list $direction $msb $lsb $port $range]
                }
            }
        } elseif {[string match SDF* $first]} {
            dict with modules $current {
                incr flops
            }
        } elseif {$first in $names} {
            dict with modules $current {
                lappend children $first
            }
        }
    }
    return $modules
}

# Scan flops under the top, hardened blocks counted once for each instance
proc flops_in {modules name} {
    set total [dict get $modules $name flops]
    foreach child [dict get $modules $name children] {
        incr total [flops_in $modules $child]
    }
    return $total
}

# The design in scan shift: clocks toggle together, scan_en and test_mode are
# 1, resets are released and every other input is 0.
proc dut_include {ports top flops settle limit} {
    set lines {}
    set bits 0
    set connections {}
    foreach port $ports {
        lassign $port direction msb lsb name range
        set width [expr {$msb - $lsb + 1}]
        if {$name eq "scan_in"} {
            set bits $width
        }
        lappend lines "[expr {$direction eq "input" ? "logic" : "wire "}] $range $name;"
        lappend connections ".$name\($name\)"
        if {$direction ne "input" || $name eq "scan_in"} {
            continue
        }
        if {[string match *clk $name]} {
            lappend lines "assign $name = shift_clock;"
        } elseif {$name in {scan_en test_mode} || [string match *rst_n $name]} {
            lappend lines "assign $name = '1;"
        } else {
            lappend lines "assign $name = '0;"
        }
    }
    if {!$bits} {
        error "$top has no scan_in port"
    }
    return [join [list \
        "localparam int SCAN_BITS = $bits;" \
        "localparam int SCAN_FLOPS = $flops;" \
        "localparam int MAX_CYCLES = $limit;" \
        "localparam int SETTLE_CYCLES = $settle;" \
        {*}$lines \
        "$top dut ([join $connections {, }]);" ""] \n]
}

# limit is the number of edges after which a chain that still gives unknown
# values has failed; by default the netlist's scan flop count.
proc simulate {label netlists models top settle out here {limit ""}} {
    set text ""
    foreach path $netlists {
        append text [read_file $path] \n
    }
    set folder $out/$label
    file mkdir $folder
    set modules [netlist_modules $text]
    if {![dict exists $modules $top]} {
        return "module $top is in none of the netlists"
    }
    set flops [flops_in $modules $top]
    if {$limit eq ""} {
        set limit [expr {$flops + $settle + 2}]
    }
    write_file $folder/scan_shift_dut.svh [dut_include [dict get $modules $top ports] $top $flops $settle $limit]
    set kit [kit_models $text $out]

    # Tap and filler cells have no model and no pins that carry logic.
    set physical {}
    foreach {line cell} [regexp -all -inline -line {^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s} $text] {
        dict set physical $cell "module $cell ();\nendmodule\n"
    }
    write_file $folder/physical_cells.v [join [dict values $physical] ""]
    lappend kit $folder/physical_cells.v

    puts "scan_shift: $label, $top with $flops scan flops"
    set compile [list iverilog -g2012 -o $folder/shift.vvp -I $folder -s scan_shift_tb \
        $here/scan_shift_tb.sv {*}$netlists {*}$models {*}$kit]
    if {[catch {exec {*}$compile >& $folder/compile.log}]} {
        puts [join [lrange [split [read_file $folder/compile.log] \n] 0 19] \n]
        return "compile failed, see $folder/compile.log"
    }
    catch {exec vvp -n $folder/shift.vvp >& $folder/shift.log}
    set log [read_file $folder/shift.log]
    puts -nonewline $log
    if {![regexp -line {^SCAN SHIFT (PASS|FAIL)} $log -> verdict]} {
        return "no verdict in $folder/shift.log"
    }
    set ::longest 0
    foreach {line length} [regexp -all -inline -line {^chain \d+: (\d+) flops} $log] {
        set ::longest [expr {max($::longest, $length)}]
    }
    return $verdict
}

set netlists [lmap path [dict get $options -netlist] {file normalize $path}]
set models [lmap path [dict get $options -models] {file normalize $path}]
foreach path [concat $netlists $models] {
    if {![file readable $path]} {
        puts "scan_shift: FAIL, $path is missing"
        exit 1
    }
}
set settle [dict get $options -settle]

set verdict [simulate netlist $netlists $models $top $settle $out $here]
if {$verdict ne "PASS"} {
    puts "scan_shift: FAIL ($verdict)"
    exit 1
}

# The same run on a copy whose first scan input pin is cut from its chain and
# tied low. No chain of the copy can be longer than the longest one just
# measured.
if {[dict get $options -self_test]} {
    set broken {}
    set cut 0
    foreach path $netlists {
        set text [read_file $path]
        if {!$cut && [regsub {\.SI\(([^()]|\([^()]*\))*\)} $text {.SI(1'b0)} text]} {
            set cut 1
        }
        set copy $out/broken_[file tail $path]
        write_file $copy $text
        lappend broken $copy
    }
    if {!$cut} {
        puts "scan_shift: FAIL, the self test found no SI pin to cut"
        exit 1
    }
    set verdict [simulate broken $broken $models $top $settle $out $here [expr {$longest + $settle + 16}]]
    if {$verdict ne "FAIL"} {
        puts "scan_shift: FAIL, the netlist with a cut chain gave $verdict"
        exit 1
    }
    puts "scan_shift: the netlist with a cut chain fails, as it must"
}
puts "scan_shift: PASS"
