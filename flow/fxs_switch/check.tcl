# partitions and PLL
set partitions {}
foreach inst $macros {
    switch [[$inst getMaster] getName] {
        core_pll { set pll $inst }
        default { lappend partitions $inst }
    }
}

# channels between neighbouring partitions
foreach inst $partitions {
    set box [$inst getBBox]
    foreach other $partitions {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
        set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
        if {$overlap_x > 0 && [$other_box yMin] >= [$box yMax]} {
            set gap [expr {[$other_box yMin] - [$box yMax]}]
        } elseif {$overlap_y > 0 && [$other_box xMin] >= [$box xMax]} {
            set gap [expr {[$other_box xMin] - [$box xMax]}]
        } else {
            continue
        }
        set nearest 1
        foreach third $partitions {
            if {$third eq $inst || $third eq $other} continue
            set third_box [$third getBBox]
            if {$overlap_x > 0 && [$third_box yMin] >= [$box yMax] && [$third_box yMax] <= [$other_box yMin]} {
                set nearest 0
            }
        }
        if {!$nearest} continue
        if {$gap > round(12.0 * $dbu)} {
            fail "channel of [um $gap] um between [$inst getName] and [$other getName], more than 12 um"
        } else {
            pass "channel of [um $gap] um between [$inst getName] and [$other getName]"
        }
    }
}

# PLL ring: no cell, no VDD strap and no signal wire but the PLL's own
set box [$pll getBBox]
set ring [expr {round($pll_ring * $dbu)}]
set ring_box [list [expr {[$box xMin] - $ring}] [expr {[$box yMin] - $ring}] [expr {[$box xMax] + $ring}] [expr {[$box yMax] + $ring}]]
proc inside_ring {shape} {
    global ring_box
    lassign $ring_box x0 y0 x1 y1
    return [expr {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1}]
}
foreach inst [$block getInsts] {
    if {$inst ne $pll && [inside_ring [$inst getBBox]]} {
        fail "cell [$inst getName] lies in the PLL ring"
    }
}
set pll_nets {}
foreach iterm [$pll getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        lappend pll_nets [$iterm getNet]
    }
}
foreach net [$block getNets] {
    if {[$net getName] eq "VDD"} {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[inside_ring $shape]} {
                    fail "a VDD shape on [expr {[$shape isVia] ? "a via" : [[$shape getTechLayer] getName]}] crosses the PLL ring"
                    break
                }
            }
        }
    }
    if {[$net getSigType] in {POWER GROUND} || $net in $pll_nets || [$net getWire] eq "NULL"} continue
    foreach segment [wire_segments [$net getWire]] {
        lassign $segment level x0 y0 x1 y1
        lassign $ring_box left bottom right top
        if {$x1 >= $left && $x0 <= $right && $y1 >= $bottom && $y0 <= $top} {
            fail "signal net [$net getName] is routed through the PLL ring"
            break
        }
    }
}
pass "PLL ring checked"

# pin sides of the top
set sides {ingress* west west_clk west egress* east east_clk east apb_* north ref_clk south reset_n south scan_* south}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set planned ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set planned $side
            break
        }
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set actual [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
    if {$planned eq ""} {
        fail "port $name has no planned edge"
    } elseif {$actual ne $planned} {
        fail "pin $name is on the $actual edge, planned $planned"
    }
}
pass "pin sides checked"
