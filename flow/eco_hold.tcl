# ECO of the top and the controller: threshold swaps for setup and slew (flow/eco_in_place.tcl), then hold buffers
# only where hold misses, whose nets are routed in the block (flow/eco_route.tcl).
# the hold buffers come before any setup swap is taken back, since fxs_switch.16's ECO took back a swap whose hold
# slack was under the margin and lost 21.8 ps of setup that a buffer on the hold path would have kept
source flow/eco_in_place.tcl
source flow/eco_route.tcl

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
    return $pins
}
proc locations {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $places
}

set pins_before [net_pins]
set places_before [locations]
remove_fillers
set moved {}
set changed {}

# nets that a level kept from hold buffers before routing are open to hold buffers here
if {[info exists eco_hold_nets]} {
    unset_dont_touch [get_nets $eco_hold_nets]
}

# hold, as at global route, may not break setup; buffers come only where hold misses, with the full margin
set incremental [expr {[sta::worst_slack -min] < 0}]
if {$incremental} {
    global_route -start_incremental -allow_congestion
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 1
}

# setup swaps that still leave a hold path under the margin after the hold buffers are taken back
if {[info exists swap_list]} {
    set routed_db [odb::dbDatabase_create]
    odb::read_db $routed_db $::env(INPUT)
    set routed_block [[$routed_db getChip] getBlock]
    set list [open $swap_list]
    set reverted 0
    while {[gets $list line] >= 0} {
        set name [lindex $line 0]
        # a swapped flip-flop has no Y pin, so the slack is the least of the cell's outputs (fxs_switch.17 swapped
        # one, and the bank's form of this check stopped on it)
        set slack inf
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
            set slack [expr {min($slack, [get_property $pin slack_min])}]
        }
        if {$slack < $eco_hold_margin} {
            set master [[[$routed_block findInst $name] getMaster] getName]
            [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
            utl::info FLW 629 "$name back to $master, hold slack [format %.1f $slack] ps"
            incr reverted
        }
    }
    close $list
    odb::dbDatabase_destroy $routed_db
    utl::info FLW 630 "$reverted swaps taken back"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

if {$incremental} {
    # new cells and cells of another width are legalized with every other cell locked; a threshold swap keeps the
    # cell's footprint and every pin shape
    set db [ord::get_db]
    proc displaced {name place} {
        global places_before db
        if {![dict exists $places_before $name]} {
            return 1
        }
        lassign [dict get $places_before $name] x y orient master
        lassign $place new_x new_y new_orient new_master
        return [expr {$x != $new_x || $y != $new_y || $orient ne $new_orient ||
            [[$db findMaster $master] getWidth] != [[$db findMaster $new_master] getWidth]}]
    }
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" &&
            ![displaced $name [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # nets whose pins changed or whose cells moved lose their wires
    dict for {name place} [locations] {
        if {[displaced $name $place]} {
            dict set moved $name 1
        }
    }
    proc pins_kept {net} {
        global pins_before moved
        set name [$net getName]
        if {![dict exists $pins_before $name] ||
            [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
            return 0
        }
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} {
                return 0
            }
        }
        return 1
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![pins_kept $net] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion

    # the incremental route also drops the wires of the nets of every swapped cell; those whose pins and cells
    # stayed take their wires back from the routed input, and the nets to route are the others left without wires
    # (egress_controller.12's ECO routed 84 nets again for 20 swaps and 2 hold buffers)
    set restored {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            if {[pins_kept $net]} {
                lappend restored [$net getName]
            } else {
                lappend changed [$net getName]
            }
        }
    }
    copy_wires $::env(INPUT) $restored
}
utl::info FLW 623 "[dict size $moved] cells new or moved, [llength $changed] nets to route"
if {[llength $changed] > 0} {
    route_in_block $changed
}

# every net of two pins or more leaves the stage wired
set unwired {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unwired [$net getName]
    }
}
if {[llength $unwired] > 0} {
    utl::error FLW 631 "[llength $unwired] nets without wires: [lrange $unwired 0 4]"
}

# antennas, fill and supplies
check_antennas -report_file $::env(OUTPUT).antenna.rpt
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies {VDD VSS}
write_db $::env(OUTPUT)

# timing on a new extraction
exec env EXTRACT_INPUT=$::env(OUTPUT) EXTRACT_OUTPUT=$spef openroad -exit -no_init -threads [ord::thread_count] flow/extract.tcl \
    >& $::env(VIEWS).extract.log
read_parasitics $spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -violators -digits 1
