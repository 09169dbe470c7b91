source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tech [ord::get_db_tech]
set pin_length [expr {round(0.3 * $dbu)}]

# free tracks of a layer across one axis, one pitch clear of the supply straps
proc free_tracks {layer_name axis} {
    global block
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set positions [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
    set pitch [expr {[lindex $positions 1] - [lindex $positions 0]}]
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer} continue
                if {$axis eq "y"} {
                    lappend straps [list [expr {[$box yMin] - $pitch}] [expr {[$box yMax] + $pitch}]]
                } else {
                    lappend straps [list [expr {[$box xMin] - $pitch}] [expr {[$box xMax] + $pitch}]]
                }
            }
        }
    }
    set free {}
    foreach position $positions {
        set clear 1
        foreach strap $straps {
            if {$position >= [lindex $strap 0] && $position <= [lindex $strap 1]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend free $position
        }
    }
    return $free
}

# one pin on an edge at a track position
proc put_pin {name edge position} {
    global die dbu pin_length pin_layer vertical_pin_layer tech
    set layer [expr {$edge in {west east} ? $pin_layer : $vertical_pin_layer}]
    set width [[$tech findLayer $layer] getWidth]
    switch $edge {
        west { set location [list [expr {[$die xMin] + $pin_length / 2}] $position] }
        east { set location [list [expr {[$die xMax] - $pin_length / 2}] $position] }
        south { set location [list $position [expr {[$die yMin] + $pin_length / 2}]] }
        north { set location [list $position [expr {[$die yMax] - $pin_length / 2}]] }
    }
    set size [expr {$edge in {west east} ? [list $pin_length $width] : [list $width $pin_length]}]
    place_pin -pin_name $name -layer $layer -location [lmap value $location {expr {double($value) / $dbu}}] \
        -pin_size [lmap value $size {expr {double($value) / $dbu}}]
}

# ports spread evenly over the free tracks of a span, in name order
proc spread {ports edge low high tracks} {
    set span {}
    foreach position $tracks {
        if {$position >= $low && $position <= $high} {
            lappend span $position
        }
    }
    set ports [lsort -dictionary $ports]
    if {[llength $ports] > [llength $span]} {
        utl::error FLW 311 "[llength $ports] pins need as many tracks on the $edge edge, [llength $span] are free"
    }
    set index 0
    foreach port $ports {
        put_pin $port $edge [lindex $span [expr {int(($index + 0.5) * [llength $span] / [llength $ports])}]]
        incr index
    }
}

proc ports_matching {pattern} {
    global block
    return [lmap bterm [$block getBTerms] {expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}}]
}

# ingress ports level with the bank pins they feed, so that each joins its bank by a straight wire
set west_tracks [free_tracks $pin_layer y]
set used {}
foreach name [ports_matching ingress*] {
    set target ""
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set target [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
        }
    }
    if {$target eq ""} {
        utl::error FLW 312 "$name reaches no bank pin"
    }
    set best ""
    foreach position $west_tracks {
        if {[dict exists $used $position]} continue
        if {$best eq "" || abs($position - $target) < abs($best - $target)} {
            set best $position
        }
    }
    dict set used $best 1
    put_pin $name west $best
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
spread [ports_matching west_clk] west [expr {$middle - 2000}] [expr {$middle + 2000}] \
    [lmap position $west_tracks {expr {[dict exists $used $position] ? [continue] : $position}}]

# egress ports in four groups from north to south, the forwarded clock between the middle two
set east_tracks [free_tracks $pin_layer y]
set quarter [expr {[$die dy] / 4}]
for {set egress 0} {$egress < 4} {incr egress} {
    set high [expr {[$die yMax] - $egress * $quarter - 1000}]
    set low [expr {$high - $quarter + 2000}]
    spread [ports_matching egress${egress}_*] east $low $high $east_tracks
}
spread [ports_matching east_clk] east [expr {$middle - 500}] [expr {$middle + 500}] $east_tracks

# apb on the north edge over the east region
set north_tracks [free_tracks $vertical_pin_layer x]
set east_region_west [expr {[$die xMax] - round($east_region * $dbu)}]
spread [ports_matching apb_*] north [expr {$east_region_west + 5000}] [expr {[$die xMax] - 5000}] $north_tracks

# reference clock beside the PLL ring, the rest of the south edge under the bank column
set south_tracks [free_tracks $vertical_pin_layer x]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "core_pll"} {
        set pll_box [$inst getBBox]
    }
}
set ring [expr {round($pll_ring * $dbu)}]
spread [ports_matching ref_clk] south [expr {[$pll_box xMin] - $ring - 3000}] [expr {[$pll_box xMin] - $ring - 1000}] $south_tracks
set test_ports [concat [ports_matching reset_n] [ports_matching scan_*]]
spread $test_ports south [expr {[$die xMin] + 10000}] [expr {$east_region_west - 10000}] $south_tracks

# every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        utl::error FLW 313 "port [$bterm getName] has no pin"
    }
}

write_db $::env(OUTPUT)
