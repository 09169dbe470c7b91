set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/settings.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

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

# routing layers against the specification's limits
set limits [open signoff/$level.limits.toml]
set limit_text [read $limits]
close $limits
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $limit_text -> limit_layer]} {
    fail "signoff/$level.limits.toml gives no routing top_layer"
} elseif {$limit_layer ne $top_routing_layer} {
    fail "flow routes up to $top_routing_layer, the limit is $limit_layer"
} else {
    pass "routing layers up to $top_routing_layer"
}
set top_level [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]

# supply wiring up to the limit's supply layer
if {![regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limit_text -> supply_layer]} {
    fail "signoff/$level.limits.toml gives no routing top_supply_layer"
} else {
    set supply_level [[[ord::get_db_tech] findLayer $supply_layer] getRoutingLevel]
    set supply_shapes 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                incr supply_shapes
                if {[$shape isVia]} {
                    set via [$shape getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$shape getTechVia]
                    }
                    set layer [$via getTopLayer]
                } else {
                    set layer [$shape getTechLayer]
                }
                if {[$layer getRoutingLevel] > $supply_level} {
                    fail "[$net getName] is drawn on [$layer getName], above the supply limit $supply_layer"
                    break
                }
            }
        }
    }
    if {$supply_shapes == 0} {
        fail "no supply wiring found"
    } else {
        pass "$supply_shapes supply shapes checked up to $supply_layer"
    }
}

# signal wiring and pins up to the routing limit
source scripts/wires.tcl
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach segment [wire_segments $wire] {
        if {[lindex $segment 0] > $top_level} {
            fail "net [$net getName] is routed on [[[ord::get_db_tech] findRoutingLayer [lindex $segment 0]] getName]"
            break
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fail "pin [$bterm getName] lies on [[$box getTechLayer] getName]"
            }
        }
    }
}

# utilization as sign-off counts it, cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]
if {[info exists utilization]} {
    puts [format "standard cells over the core less the macros %.1f%%" [expr {100 * $cell_area / ($core_area - $macro_area)}]]
    set message [format "utilization %.1f%%, cells of %.1f um2 and macros of %.1f um2 over the core of %.1f um2, target %.1f%%" \
        [expr {100 * $placed_utilization}] $cell_area $macro_area $core_area [expr {100 * $utilization}]]
    # taps, end caps, buffers and resizing add up to ten points after the floorplan is sized at the target
    if {$placed_utilization < $utilization - 0.01} {
        fail "$message, below the target"
    } elseif {$placed_utilization > $utilization + 0.10} {
        fail "$message, more than ten points above the target"
    } else {
        pass $message
    }
}

# macros: orientation and keep-out
foreach inst $macros {
    set name [$inst getName]
    set expected ""
    foreach {pattern orientation} $macro_orientations {
        if {[string match $pattern $name] || [string match $pattern [[$inst getMaster] getName]]} {
            set expected $orientation
            break
        }
    }
    if {$expected eq ""} {
        fail "macro $name has no planned orientation"
    } elseif {[$inst getOrient] ne $expected} {
        fail "macro $name is [$inst getOrient], planned $expected"
    } else {
        pass "macro $name is $expected"
    }
    set box [$inst getBBox]

    # no supply wire on a layer that the macro blocks
    set blocked {}
    foreach obstruction [[$inst getMaster] getObstructions] {
        lappend blocked [$obstruction getTechLayer]
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        set crossing ""
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [$shape getTechLayer] ni $blocked} continue
                if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
                    set crossing [[$shape getTechLayer] getName]
                }
            }
        }
        if {$crossing ne ""} {
            fail "[$net getName] is drawn on $crossing over macro $name, which blocks that layer"
        }
    }

    set halo [expr {round($macro_halo * $dbu)}]
    foreach other [$block getInsts] {
        if {$other eq $inst || [[$other getMaster] isBlock]} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] + $halo && [$other_box xMax] > [$box xMin] - $halo &&
            [$other_box yMin] < [$box yMax] + $halo && [$other_box yMax] > [$box yMin] - $halo} {
            fail "cell [$other getName] lies within $macro_halo um of macro $name"
            break
        }
    }
}

# pin sides
if {![info exists pin_groups]} {
    set pin_groups {}
}
# a group with a slice {index count} holds bit i of a bus of width w only where i * count / w is index
set bus_width [dict create]
foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> bus bit]} {
        set width [expr {[dict exists $bus_width $bus] ? [dict get $bus_width $bus] : 0}]
        dict set bus_width $bus [expr {max($bit + 1, $width)}]
    }
}
foreach group $pin_groups {
    lassign $group edge from to patterns slice
    set low [expr {[$die yMin] + $from * [$die dy]}]
    set high [expr {[$die yMin] + $to * [$die dy]}]
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set member 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set member 1
            }
        }
        if {$member && $slice ne ""} {
            lassign $slice slice_index slice_count
            if {![regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit] ||
                $bit * $slice_count / [dict get $bus_width $bus] != $slice_index} {
                set member 0
            }
        }
        if {!$member} continue
        incr count
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set on_edge [expr {$edge eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {!$on_edge || $y < $low || $y > $high} {
            fail "pin $name at ([um [$box xMin]], [um $y]) is not on the $edge edge between [um $low] and [um $high]"
        }
        if {[[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName] ne $pin_layer} {
            fail "pin $name is not on $pin_layer"
        }
    }
    pass "$count pins of $patterns[expr {$slice ne "" ? " (slice $slice)" : ""}] checked on the $edge edge"
}

# scan chains, traced from each scan input through the shift pins and any repair buffers on the way
proc shift_loads {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend loads $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                lappend pending [[$inst getFirstOutput] getNet]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend loads $bterm
            }
        }
    }
    return $loads
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
set chains 0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set net [$bterm getNet]
    set length 0
    set last ""
    set ended ""
    while {1} {
        set loads [shift_loads $net]
        if {[llength $loads] != 1} {
            if {[llength $loads] > 1} {
                fail "chain from [$bterm getName] forks after [expr {$last eq "" ? "its input" : [$last getName]}]"
            }
            break
        }
        set next [lindex $loads 0]
        if {[string match *dbBTerm* $next]} {
            set ended [$next getName]
            break
        }
        if {[dict get $scan_flops [$next getName]]} {
            fail "flop [$next getName] is reached twice"
            break
        }
        dict set scan_flops [$next getName] 1
        incr length
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    if {$length == 0} continue
    incr chains
    if {$ended eq ""} {
        fail "chain from [$bterm getName] ends at [$last getName] without reaching a scan output"
        continue
    }
    if {$length > 1500} {
        fail "chain from [$bterm getName] holds $length flops, more than 1500"
    } elseif {[string match $sync_first_stage [$last getName]]} {
        fail "chain from [$bterm getName] ends on the synchronizer stage [$last getName]"
    } else {
        pass "chain [$bterm getName] to $ended, $length flops"
    }
}
set unchained [llength [lmap {name reached} $scan_flops {if {$reached} continue; set name}]]

# flops without a scan twin: only the reset synchronizers' stages, which clear asynchronously
set unscanned 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set name [$master getName]
    if {[string match SDFH* $name] || [string match ICG* $name]} continue
    if {[string match DFFASRHQN* $name] && [string match *reset_sync* [$inst getName]]} {
        incr unscanned
        continue
    }
    fail "flop [$inst getName] ($name) is no scan flop"
}
pass "$unscanned reset synchronizer flops outside the chains"

if {$chains == 0} {
    fail "no scan chain found"
}
if {$unchained > 0} {
    fail "$unchained scan flops are on no chain"
}

# level plan
if {[file exists flow/$level/check.tcl]} {
    source flow/$level/check.tcl
}

if {$failures > 0} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all passed"
