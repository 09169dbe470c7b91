set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/settings.tcl
source scripts/wires.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set slvt_limit 32.0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc pass {message} {
    puts "PASS $message"
}

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

puts "database $::env(INPUT)"

# threshold voltage mix over the standard cells, taps and end caps included, fillers left out
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
if {$cells == 0} {
    fail "no standard cell in $::env(INPUT)"
} else {
    set share [expr {100.0 * $slvt / $cells}]
    set message [format "SLVT share %.1f%% (%d of %d standard cells), limit %.0f%%" $share $slvt $cells $slvt_limit]
    if {$share > $slvt_limit} {
        fail $message
    } else {
        pass $message
    }
}

# signal wiring present on a routed database, so that the layer checks of check_floorplan judge wires
set wired 0
set unwired {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] ne "NULL"} {
        incr wired
    } else {
        lappend unwired [$net getName]
    }
}
if {$::env(ROUTED)} {
    if {$wired == 0} {
        fail "no signal wiring in $::env(INPUT), so its routing layers cannot be checked"
    } elseif {[llength $unwired] > 0} {
        fail "[llength $unwired] of [expr {$wired + [llength $unwired]}] signal nets have no wiring: [join [lrange $unwired 0 4] {, }]"
    } else {
        pass "$wired signal nets wired"
    }
} else {
    fail "[file tail $::env(INPUT)] is not routed, so its signal routing layers and the PLL ring's wires cannot be checked"
}

# PLL, at the top only
set plls {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "core_pll"} {
        lappend plls $inst
    }
}
if {$level eq "fxs_switch" && [llength $plls] != 1} {
    fail "[llength $plls] core_pll instances, expected one"
}
if {$level eq "fxs_switch" && [llength $plls] == 1} {
    set pll [lindex $plls 0]
    set pll_box [$pll getBBox]

    # signal pins on the north edge
    set north 0
    foreach iterm [$pll getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        if {[$box yMax] != [$pll_box yMax]} {
            fail "PLL pin [[$iterm getMTerm] getName] ends at y [um [$box yMax]], not on the PLL's north edge at [um [$pll_box yMax]]"
        } else {
            incr north
        }
    }
    if {$north == 0} {
        fail "no PLL signal pin on its north edge"
    } else {
        pass "$north PLL signal pins on its north edge"
    }

    # ring free of signal wires but the PLL's own
    set ring [expr {round($pll_ring * $dbu)}]
    set ring_box [list [expr {[$pll_box xMin] - $ring}] [expr {[$pll_box yMin] - $ring}] \
        [expr {[$pll_box xMax] + $ring}] [expr {[$pll_box yMax] + $ring}]]
    set pll_nets [lmap iterm [$pll getITerms] {expr {[$iterm getNet] eq "NULL" ? [continue] : [$iterm getNet]}}]
    set crossing 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || $net in $pll_nets || [$net getWire] eq "NULL"} continue
        foreach segment [wire_segments [$net getWire]] {
            if {[overlap [lrange $segment 1 4] $ring_box]} {
                fail "signal net [$net getName] is routed through the PLL ring on [[$tech findRoutingLayer [lindex $segment 0]] getName]"
                incr crossing
                break
            }
        }
    }
    if {$::env(ROUTED) && $crossing == 0} {
        pass "no signal wire in the PLL ring but the PLL's own"
    }

    # VDDA, the PLL's own supply
    set vdda [$block findNet VDDA]
    if {$vdda eq "NULL"} {
        fail "no VDDA net"
    } else {
        set others [lmap iterm [$vdda getITerms] {
            expr {[$iterm getInst] eq $pll ? [continue] : "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
        }]
        if {[llength $others] > 0} {
            fail "VDDA also supplies [join [lrange $others 0 4] {, }]"
        }
        set pll_pin [$pll findITerm VDDA]
        if {$pll_pin eq "NULL" || [$pll_pin getNet] ne $vdda} {
            fail "the PLL's VDDA pin is not on net VDDA"
        }

        # bumps, the net's own supply pins
        set feeds {}
        foreach bterm [$vdda getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend feeds [list [[$box getTechLayer] getRoutingLevel] [corners $box] "[$bterm getName] on [[$box getTechLayer] getName]"]
                }
            }
        }
        set message "VDDA supply pins: [llength $feeds], the power plan gives it two bumps of its own"
        if {[llength $feeds] != 2} {
            fail $message
        } else {
            pass $message
        }

        # from the supply pins through VDDA's own wires and vias to the PLL's VDDA pin
        set shapes {}
        foreach swire [$vdda getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    set via [expr {[$shape getBlockVia] ne "NULL" ? [$shape getBlockVia] : [$shape getTechVia]}]
                    lappend shapes [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel] [corners $shape]]
                } else {
                    set layer [[$shape getTechLayer] getRoutingLevel]
                    lappend shapes [list $layer $layer [corners $shape]]
                }
            }
        }
        set reached {}
        set pending {}
        foreach feed $feeds {
            lassign $feed layer box
            lappend pending [list $layer $layer $box]
        }
        while {[llength $pending] > 0} {
            set current [lindex $pending 0]
            set pending [lrange $pending 1 end]
            lassign $current low high box
            set remaining {}
            foreach shape $shapes {
                lassign $shape shape_low shape_high shape_box
                if {$shape_low <= $high && $low <= $shape_high && [overlap $box $shape_box]} {
                    lappend pending $shape
                    lappend reached $shape
                } else {
                    lappend remaining $shape
                }
            }
            set shapes $remaining
        }
        set touched 0
        if {$pll_pin ne "NULL"} {
            foreach geometry [$pll_pin getGeometries] {
                lassign $geometry layer pin_box
                set pin_level [$layer getRoutingLevel]
                foreach shape $reached {
                    lassign $shape low high box
                    if {$low <= $pin_level && $pin_level <= $high && [overlap $box [corners $pin_box]]} {
                        incr touched
                        break
                    }
                }
            }
        }
        if {[llength $feeds] == 0 || $touched == 0} {
            fail "VDDA's supply pins do not reach the PLL's VDDA pin through VDDA wiring"
        } else {
            pass "VDDA reaches $touched shapes of the PLL's VDDA pin from its supply pins, [llength $reached] shapes on the way"
        }
    }
}

if {$failures > 0} {
    puts "check_layout: $failures failures"
    exit 1
}
puts "check_layout: all passed"
