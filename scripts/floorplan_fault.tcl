read_db $::env(INPUT)
set block [ord::get_db_block]
set fault $::env(FAULT)

# a register file turned about its vertical axis, pins away from the write logic
if {$fault eq "orientation"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
            $inst setOrient MY
            $inst setPlacementStatus FIRM
            break
        }
    }
}

# a read lane pin moved to the west edge
if {$fault eq "pin_side"} {
    foreach bterm [$block getBTerms] {
        if {[string match lane_* [$bterm getName]]} {
            set bpin [lindex [$bterm getBPins] 0]
            set box [$bpin getBBox]
            set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer 0 [$box yMin] [$box dx] [$box yMax]
            $bpin setPlacementStatus FIRM
            break
        }
    }
}

# a chain cut in the middle
if {$fault eq "chain"} {
    set count 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [incr count] == 100} {
            [$inst findITerm SI] disconnect
            break
        }
    }
}

write_db $::env(OUTPUT)
