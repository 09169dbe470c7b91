source flow/eco_in_place.tcl
source flow/eco_route.tcl

# hold needs new cells, whose nets are routed in the block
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
# setup swaps that leave a hold path under the margin are taken back
# the swaps are chosen for setup alone, and one of the bank's input hold buffers went to SLVT and left its path
# 14.5 ps short of hold (ingress_bank.16)
if {[info exists swap_list]} {
    set routed_db [odb::dbDatabase_create]
    odb::read_db $routed_db $::env(INPUT)
    set routed_block [[$routed_db getChip] getBlock]
    set list [open $swap_list]
    set reverted 0
    while {[gets $list line] >= 0} {
        set name [lindex $line 0]
        set slack [get_property [get_pins $name/Y] slack_min]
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

set pins_before [net_pins]
set places_before [locations]
remove_fillers
set moved {}
set changed {}

# hold, as at global route, may not break setup
# buffers come only where hold misses, and then with the full margin. without them nothing is routed again, and the
# incremental route, which would drop the wires of every swapped cell's nets, is not started
if {[sta::worst_slack -min] < 0} {
    global_route -start_incremental -allow_congestion
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 1

    # new cells are legalized with every other cell locked
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before [$inst getName]] &&
            [dict get $places_before [$inst getName]] eq [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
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
        if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
            dict set moved $name 1
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set touched [expr {![dict exists $pins_before $name] ||
            [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]}]
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} {
                set touched 1
            }
        }
        if {$touched && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
    # the incremental route also drops the wires of the nets of every swapped cell, so the nets to route are those
    # left without wires
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend changed [$net getName]
        }
    }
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
