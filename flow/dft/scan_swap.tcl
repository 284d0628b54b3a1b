# Plain flops to their scan twins, run on the floorplan before placement

namespace eval scan_swap {

    # A twin keeps the flop's name, place and nets; SE and SI stay open until
    # the chains are stitched after global placement.
    proc swap_flop {block inst master} {
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend nets [[$iterm getMTerm] getName] $net
            }
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        set untouchable [$inst isDoNotTouch]

        $inst rename "${name}_plain"
        set twin [odb::dbInst_create $block $master $name]
        foreach {pin net} $nets {
            [$twin findITerm $pin] connect $net
        }
        odb::dbInst_destroy $inst

        $twin setOrient $orient
        $twin setLocation {*}$location
        $twin setPlacementStatus $status
        $twin setDoNotTouch $untouchable
        return $twin
    }

    # ASAP7 twins: DFFHQNxN to SDFHxN of the same drive and flavour, both QN
    # only. Flops with asynchronous clear stay plain: only the reset
    # synchronizers have them, and no scan flop of the kit has a clear.
    proc run {} {
        set block [ord::get_db_block]
        set db [ord::get_db]
        set swapped 0
        set scanned 0
        set kept {}
        set missing {}
        foreach inst [$block getInsts] {
            set cell [[$inst getMaster] getName]
            if {[regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $cell -> drive flavour]} {
                set master [$db findMaster SDFHx${drive}_$flavour]
                if {$master eq "NULL"} {
                    lappend missing "[$inst getName] ($cell: no SDFHx${drive}_$flavour)"
                    continue
                }
                swap_flop $block $inst $master
                incr swapped
            } elseif {[string match DFFASRHQN* $cell]} {
                lappend kept [$inst getName]
            } elseif {[string match SDF* $cell]} {
                incr scanned
            } elseif {[regexp {^(DFF|DHL|DLL)} $cell]} {
                lappend missing "[$inst getName] ($cell)"
            }
        }

        puts "scan_swap: $swapped flops swapped to scan twins, $scanned scan flops already, [llength $kept] flops with asynchronous clear kept"
        foreach name $kept {
            puts "scan_swap: kept [string map {\\ {}} $name]"
        }
        if {[llength $missing]} {
            error "scan_swap: [llength $missing] flops or latches have no scan twin: [lrange $missing 0 9]"
        }
    }
}

scan_swap::run
