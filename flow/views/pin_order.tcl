# Pin orders of the final databases (PIN_ORDER_DBS) as reStructuredText
# (PIN_ORDER_RST)

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
foreach name {PIN_ORDER_DBS PIN_ORDER_RST} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "pin_order: $name is not set"
    }
}
set databases $::env(PIN_ORDER_DBS)
set output $::env(PIN_ORDER_RST)

# interface plan: interface, ports, edge, clock and budget for each design
# The lane's interfaces are the pin groups of its settings and its clock
# port, all on the west edge, which faces the spine.
set plan {
    ksw_lane {
        {settings {} west none none}
    }
    ksw_top {
        {{digit in}              {digit_valid digit_ready digit_data*}       west       core_clk {400 ps}}
        {{key stream}            {key_valid* key_ready* key_data*}          north      core_clk {550 ps}}
        {{result out}            {result_valid* result_ready* result_data*} east       core_clk {450 ps}}
        {APB4                    {apb_p*}                                   south      apb_clk  {4.5 ns}}
        {{core clock}            {core_clk}                                 south-west none     none}
        {{APB clock and resets}  {apb_clk core_rst_n apb_rst_n}             south      none     none}
        {test                    {scan_en test_mode scan_in* scan_out*}     south      none     none}
    }
}

# The derivative has the six-lane top's interfaces at eight lanes.
dict set plan ksw_top8 [dict get $plan ksw_top]

# A south-west pin may lie on the south or the west edge, at most this far
# from the corner (um).
set corner_reach 20.0

set edges {west north east south}
set errors {}

proc fail {message} {
    lappend ::errors $message
}

# Interfaces of one design in matching order, the first match taking a pin
proc interfaces_of {design} {
    global plan root
    if {![dict exists $plan $design]} {
        error "pin_order: no interface plan for design $design"
    }
    set rows {}
    foreach row [dict get $plan $design] {
        lassign $row name ports edge clock budget
        if {$name ne "settings"} {
            lappend rows $row
            continue
        }
        set settings [interp create]
        $settings eval [list source $root/flow/$design/setup.tcl]
        set clock_port [$settings eval {set clock_port}]
        set groups [$settings eval {set pin_groups}]
        interp delete $settings
        lappend rows [list clock $clock_port $edge $clock $budget]
        foreach {group patterns} $groups {
            lappend rows [list $group $patterns $edge $clock $budget]
        }
    }
    return $rows
}

# Die edge that a pin shape touches; a shape at a corner takes the edge that
# its longer side points away from.
proc edge_of {box die} {
    set touches {}
    if {[$box xMin] <= [$die xMin]} {lappend touches west}
    if {[$box xMax] >= [$die xMax]} {lappend touches east}
    if {[$box yMin] <= [$die yMin]} {lappend touches south}
    if {[$box yMax] >= [$die yMax]} {lappend touches north}
    if {[llength $touches] == 1} {
        return [lindex $touches 0]
    }
    if {[llength $touches] == 2} {
        set horizontal [expr {[$box dx] >= [$box dy]}]
        foreach edge $touches {
            if {$horizontal == ($edge in {west east})} {
                return $edge
            }
        }
    }
    return inside
}

# offset of the pin centre along its edge from the die origin, in DBU
proc offset_of {box die edge} {
    if {$edge in {west east}} {
        return [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
    }
    return [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
}

proc on_planned_edge {edge offset planned dbu} {
    if {$planned eq "south-west"} {
        return [expr {$edge in {south west} && $offset <= $::corner_reach * $dbu}]
    }
    return [expr {$edge eq $planned}]
}

# Table rows: bits of one bus on one edge and layer share a row while their
# indices and offsets step evenly, for at least three bits. A row of every
# second or third bit reads worse than the bits one by one unless it is long,
# so it needs at least eight.
proc pin_rows {pins dbu} {
    set rows {}
    set buses [dict create]
    foreach pin $pins {
        lassign $pin name interface edge layer offset
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
            dict lappend buses [list $base $interface $edge $layer] [list $index $offset]
        } else {
            lappend rows [list $name $interface $edge $layer $offset {}]
        }
    }
    dict for {key bits} $buses {
        lassign $key base interface edge layer
        set bits [lsort -integer -index 0 $bits]
        set count [llength $bits]
        set first 0
        while {$first < $count} {
            set last $first
            if {$first + 1 < $count} {
                set index_step [expr {[lindex $bits $first+1 0] - [lindex $bits $first 0]}]
                set offset_step [expr {[lindex $bits $first+1 1] - [lindex $bits $first 1]}]
                set last [expr {$first + 1}]
                while {$last + 1 < $count
                       && [lindex $bits $last+1 0] - [lindex $bits $last 0] == $index_step
                       && [lindex $bits $last+1 1] - [lindex $bits $last 1] == $offset_step} {
                    incr last
                }
            }
            lassign [lindex $bits $first] first_index first_offset
            set length [expr {$last - $first + 1}]
            if {$length < 3 || ($index_step != 1 && $length < 8)} {
                lappend rows [list $base\[$first_index\] $interface $edge $layer $first_offset {}]
                incr first
                continue
            }
            set last_index [lindex $bits $last 0]
            if {$index_step == 1} {
                set label $base\[$first_index:$last_index\]
            } else {
                set label $base\[$first_index,[lindex $bits $first+1 0],...,$last_index\]
            }
            lappend rows [list $label $interface $edge $layer $first_offset \
                [format %.3f [expr {$offset_step / $dbu}]]]
            set first [expr {$last + 1}]
        }
    }
    set rows [lsort -real -index 4 $rows]
    set sorted {}
    foreach edge $::edges {
        foreach row $rows {
            if {[lindex $row 2] eq $edge} {
                lappend sorted [lreplace $row 4 4 [format %.3f [expr {[lindex $row 4] / $dbu}]]]
            }
        }
    }
    return $sorted
}

# simple reStructuredText table
proc table {header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set column 0
        foreach cell $row {
            lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
            incr column
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] $rows] {
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format %-*s $width $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
        if {[llength $lines] == 2} {
            lappend lines $rule
        }
    }
    lappend lines $rule
    return [join $lines \n]
}

proc literal {text} {
    return "``$text``"
}

# pins of each database
set sections {}
set designs {}
foreach path $databases {
    if {![file readable $path]} {
        error "pin_order: cannot read database $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set design [$block getName]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set interfaces [interfaces_of $design]
    set from_settings [expr {[lindex [dict get $plan $design] 0 0] eq "settings"}]
    lappend designs $design

    set pins {}
    set supplies {}
    set counts [dict create]
    foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
        set bterm [$block findBTerm $name]
        set bpins [$bterm getBPins]

        # supplies
        if {[$bterm getSigType] in {POWER GROUND}} {
            set layers {}
            set shapes 0
            foreach bpin $bpins {
                foreach box [$bpin getBoxes] {
                    lappend layers [[$box getTechLayer] getName]
                    incr shapes
                }
            }
            lappend supplies [list $name [join [lsort -unique $layers] ", "] $shapes]
            continue
        }

        # interface
        set match {}
        foreach row $interfaces {
            foreach pattern [lindex $row 1] {
                if {[string match $pattern $name]} {
                    set match $row
                    break
                }
            }
            if {$match ne {}} {
                break
            }
        }
        if {$match eq {}} {
            fail "$design: pin $name belongs to no interface"
            continue
        }
        lassign $match interface ports planned
        dict incr counts $interface

        # shape and edge
        if {[llength $bpins] != 1} {
            fail "$design: pin $name has [llength $bpins] pin shapes, the order allows one"
            continue
        }
        set bpin [lindex $bpins 0]
        if {[$bpin getPlacementStatus] eq "NONE"} {
            fail "$design: pin $name is not placed"
            continue
        }
        set layers [lsort -unique [lmap box [$bpin getBoxes] {[$box getTechLayer] getName}]]
        if {[llength $layers] != 1} {
            fail "$design: pin $name has shapes on [llength $layers] layers ([join $layers {, }]), the order allows one"
            continue
        }
        set box [$bpin getBBox]
        set edge [edge_of $box $die]
        set offset [offset_of $box $die $edge]
        if {![on_planned_edge $edge $offset $planned $dbu]} {
            set where [expr {$edge eq "inside" ? "inside the die" : "on the $edge edge"}]
            fail [format "%s: pin %s of interface %s is %s at %.3f um, off its planned edge (%s)" \
                $design $name $interface $where [expr {$offset / $dbu}] $planned]
        }
        lappend pins [list $name $interface $edge [lindex $layers 0] $offset]
    }

    foreach row $interfaces {
        if {![dict exists $counts [lindex $row 0]]} {
            fail "$design: interface [lindex $row 0] ([lindex $row 1]) matches no pin"
        }
    }

    # section
    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    set title "$design pins"
    set text [list $title [string repeat - [string length $title]] ""]
    lappend text [format "Read from %s. The die is %.3f x %.3f um and has %d signal pins." \
        $path $width $height [llength $pins]]
    if {$from_settings} {
        lappend text "The interfaces are the clock port and the pin groups of flow/$design/setup.tcl."
    }
    lappend text ""
    set interface_rows {}
    foreach row $interfaces {
        lassign $row interface ports planned clock budget
        set count [expr {[dict exists $counts $interface] ? [dict get $counts $interface] : 0}]
        set port_list [join [lmap port $ports {literal $port}] " "]
        if {$planned eq "south-west"} {
            set planned "south-west corner"
        }
        if {$from_settings} {
            lappend interface_rows [list $interface $port_list $planned $count]
        } else {
            lappend interface_rows [list $interface $port_list $planned $clock $budget $count]
        }
    }
    if {$from_settings} {
        lappend text [table {interface ports edge pins} $interface_rows] ""
    } else {
        lappend text [table {interface ports edge clock budget pins} $interface_rows] ""
    }
    set rows [lmap row [pin_rows $pins $dbu] {
        lassign $row label interface edge layer offset pitch
        list [literal $label] $edge $layer $offset $pitch $interface
    }]
    lappend text [table {pin edge layer {offset (um)} {pitch (um)} interface} $rows] ""
    set supply_text [lmap supply $supplies {
        lassign $supply name layers shapes
        format "%s (%d shapes on %s)" [literal $name] $shapes $layers
    }]
    if {$supply_text ne {}} {
        lappend text "The supply pins are straps of the power grid and have no edge: [join $supply_text {, }]." ""
    }
    lappend sections [join $text \n]
    odb::dbDatabase_destroy $db
}

if {$errors ne {}} {
    foreach message $errors {
        puts "pin_order: $message"
    }
    error "pin_order: the pins break the interface plan as listed above, so $output is not written"
}

# document
set header [list "Pin order" [string repeat = 9] ""]
lappend header "This file was generated by flow/views/pin_order.tcl from the final databases of [join $designs { and }] (make pin-order)." ""
lappend header [join {
    "Each table below gives the signal pins of one level as its final database places them. Offsets"
    "are in um from the block's origin, the lower-left corner of its die, to the centre of the pin"
    "along its edge, so they are y coordinates on the west and east edges and x coordinates on the"
    "south and north edges. Bits of one bus that lie on one edge and layer, with evenly stepped"
    "indices and an even pitch, share a row. The row gives the offset of its first bit and the pitch"
    "to each next one, which is negative where the offsets fall. For example, ``key_data\[0:63\]``"
    "runs from bit 0 up to bit 63, and ``result_data\[2,5,...,62\]`` takes every third bit from 2 to"
    "62."
} \n] ""
file mkdir [file dirname $output]
set channel [open $output.tmp w]
puts -nonewline $channel [join [concat $header $sections] \n]
close $channel
file rename -force $output.tmp $output
puts "pin_order: wrote $output for [join $designs {, }]"
