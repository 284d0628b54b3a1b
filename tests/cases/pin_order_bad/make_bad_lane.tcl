# Lane database with one pin-order fault (FAULT = edge or stray), for the pin
# order script to fail on

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# key_valid moved from the west edge to the east edge
if {$::env(FAULT) eq "edge"} {
    set bterm [$block findBTerm key_valid]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set y_low [$box yMin]
    set y_high [$box yMax]
    set depth [$box getDX]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {[$die xMax] - $depth}] $y_low [$die xMax] $y_high
    $bpin setPlacementStatus PLACED
}

# a port that no pin group names, on the west edge
if {$::env(FAULT) eq "stray"} {
    set net [odb::dbNet_create $block spare_in]
    set bterm [odb::dbBTerm_create $net spare_in]
    $bterm setIoType INPUT
    $bterm setSigType SIGNAL
    set bpin [odb::dbBPin_create $bterm]
    set layer [[ord::get_db_tech] findLayer M4]
    odb::dbBox_create $bpin $layer 0 600 240 624
    $bpin setPlacementStatus PLACED
}

write_db $::env(BAD_DB)
