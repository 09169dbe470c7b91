read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set fault $::env(FAULT)

proc draw_wire {net layer_name x0 y0 x1 y1} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set wire [odb::dbWire_create $net]
    }
    set encoder [odb::new_dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [[ord::get_db_tech] findLayer $layer_name] ROUTED
    $encoder addPoint $x0 $y0
    $encoder addPoint $x1 $y1
    $encoder end
    odb::delete_dbWireEncoder $encoder
}

proc first_signal_net {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [llength [$net getITerms]] > 1} {
            return $net
        }
    }
}

proc find_pll {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "core_pll"} {
            return $inst
        }
    }
}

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

# a scan flop swapped back for its plain twin
if {$fault eq "unscanned"} {
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^SDFHx(\d)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive suffix]} continue
        if {[incr count] == 200} {
            set name [$inst getName]
            set location [$inst getLocation]
            set nets {}
            foreach pin {CLK D QN} {
                dict set nets $pin [[$inst findITerm $pin] getNet]
            }
            odb::dbInst_destroy $inst
            set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx${drive}${suffix}] $name]
            $plain setLocation {*}$location
            $plain setPlacementStatus PLACED
            dict for {pin net} $nets {
                [$plain findITerm $pin] connect $net
            }
            break
        }
    }
}

# every cell with an SLVT twin swapped to it
if {$fault eq "slvt"} {
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} continue
        set twin [[ord::get_db] findMaster ${stem}SL]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
        }
    }
}

# the core cut to its southern half
if {$fault eq "utilization"} {
    set core [$block getCoreArea]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + [$core dy] / 2}]]
}

# a signal wire on M7 in a partition
if {$fault eq "signal_layer"} {
    set core [$block getCoreArea]
    draw_wire [first_signal_net] M7 [$core xMin] [$core yMin] [$core xMin] [expr {[$core yMin] + 10 * $dbu}]
}

# a VDD strap on M7 in a partition
if {$fault eq "supply_layer"} {
    set core [$block getCoreArea]
    set swire [lindex [[$block findNet VDD] getSWires] 0]
    odb::dbSBox_create $swire [$tech findLayer M7] [$core xMin] [$core yMin] [expr {[$core xMin] + $dbu}] [$core yMax] STRIPE
}

# the second bank moved 6 um north, widening the channel south of it
if {$fault eq "channel"} {
    set inst [$block findInst u_bank1]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 6 * $dbu}]
    $inst setPlacementStatus FIRM
}

# a standard cell moved into the PLL ring
if {$fault eq "ring_cell"} {
    set box [[find_pll] getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE"} {
            $inst setLocation [expr {[$box xMin] - 5 * $dbu}] [$box yMin]
            break
        }
    }
}

# a signal wire on M4 across the PLL ring
if {$fault eq "ring_wire"} {
    set box [[find_pll] getBBox]
    set y [expr {[$box yMax] + 5 * $dbu}]
    draw_wire [first_signal_net] M4 [expr {[$box xMin] - 20 * $dbu}] $y [expr {[$box xMax] + 20 * $dbu}] $y
}

# a VDD strap on M8 across the PLL
if {$fault eq "pll_strap"} {
    set box [[find_pll] getBBox]
    set swire [lindex [[$block findNet VDD] getSWires] 0]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    odb::dbSBox_create $swire [$tech findLayer M8] [expr {[$box xMin] - 20 * $dbu}] $y [expr {[$box xMax] + 20 * $dbu}] \
        [expr {$y + round(1.6 * $dbu)}] STRIPE
}

# VDDA's vias from M9 down to M8 removed
if {$fault eq "vdda_feed"} {
    foreach swire [[$block findNet VDDA] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] && [[[$shape getBlockVia] getTopLayer] getName] eq "M9"} {
                odb::dbSBox_destroy $shape
            }
        }
    }
}

# VDDA's supply pin removed
if {$fault eq "vdda_bumps"} {
    foreach bterm [[$block findNet VDDA] getBTerms] {
        odb::dbBTerm_destroy $bterm
    }
}

# the PLL mirrored about its x axis, its pins to the south
if {$fault eq "pll_pins"} {
    set pll [find_pll]
    $pll setPlacementStatus PLACED
    $pll setOrient MX
    $pll setPlacementStatus FIRM
}

# a signal wire on M8 at the top
if {$fault eq "power_layer"} {
    set core [$block getCoreArea]
    draw_wire [first_signal_net] M8 [$core xMin] [$core yMin] [expr {[$core xMin] + 10 * $dbu}] [$core yMin]
}

write_db $::env(OUTPUT)
