source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer $pin_layer]
set pin_width [$layer getWidth]
set pin_length [expr {round(0.3 * $dbu)}]

# free tracks of the pin layer, one pitch clear of the supply straps
set grid [$block findTrackGrid $layer]
set pitch [lindex [$grid getGridY] 1]
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $layer} {
                lappend straps [list [expr {[$box yMin] - $pitch}] [expr {[$box yMax] + $pitch}]]
            }
        }
    }
}
set tracks {}
foreach y [$grid getGridY] {
    set free 1
    foreach strap $straps {
        if {$y >= [lindex $strap 0] && $y <= [lindex $strap 1]} {
            set free 0
            break
        }
    }
    if {$free} {
        lappend tracks $y
    }
}

# bus widths, for groups that take one slice of each bus
set bus_width [dict create]
foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> bus bit]} {
        set width [expr {[dict exists $bus_width $bus] ? [dict get $bus_width $bus] : 0}]
        dict set bus_width $bus [expr {max($bit + 1, $width)}]
    }
}

# groups in the order of the table, each spread evenly over its span of the edge; a group with a slice {index
# count} takes bit i of a bus of width w only where i * count / w is index, so that the bits of one bus that
# serve one bank stand together
set placed {}
foreach group $pin_groups {
    lassign $group edge from to patterns slice
    set ports {}
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {![string match $pattern $name] || [lsearch -exact $placed $name] >= 0} continue
            if {$slice ne ""} {
                lassign $slice slice_index slice_count
                if {![regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} continue
                if {$bit * $slice_count / [dict get $bus_width $bus] != $slice_index} continue
            }
            lappend ports $name
            lappend placed $name
        }
    }
    set ports [lsort -dictionary $ports]
    set low [expr {[$die yMin] + $from * [$die dy]}]
    set high [expr {[$die yMin] + $to * [$die dy]}]
    set span {}
    foreach y $tracks {
        if {$y >= $low && $y <= $high} {
            lappend span $y
        }
    }
    if {[llength $ports] > [llength $span]} {
        utl::error FLW 301 "[llength $ports] pins of $patterns need as many tracks on the $edge edge, [llength $span] are free"
    }
    set x [expr {$edge eq "west" ? [$die xMin] + $pin_length / 2 : [$die xMax] - $pin_length / 2}]
    set index 0
    foreach port $ports {
        set y [lindex $span [expr {int(($index + 0.5) * [llength $span] / [llength $ports])}]]
        place_pin -pin_name $port -layer $pin_layer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -pin_size [list [expr {double($pin_length) / $dbu}] [expr {double($pin_width) / $dbu}]]
        incr index
    }
}

# every port belongs to a group
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $placed [$bterm getName]] < 0 && [$bterm getSigType] ni {POWER GROUND}} {
        utl::error FLW 302 "port [$bterm getName] has no pin group"
    }
}

write_db $::env(OUTPUT)
