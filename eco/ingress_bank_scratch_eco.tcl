# scratch session: route only the nets that the repair below left without wires
# every other net is held as special wiring, which the router keeps and routes around, since a detailed route of the
# whole routed bank takes 46 minutes a pass and stopped on DRT-1231 at pins that no repair had touched. it reads a
# DEF, since from the database the router crashed as it wrote its access points back
# wire decoder codes: 0 to 3 path, 4 point, 5 point with extension, 6 via, 7 technology via, 8 rectangle, 11 rule,
# 12 end
if {[info exists ::env(SCRATCH_OUTPUT)]} {
    set level $::env(LEVEL)
    set platform $::env(FLOW_HOME)/platforms/asap7
    source flow/$level/settings.tcl
    source flow/$level/closure.tcl
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_def $::env(INPUT)
    set block [ord::get_db_block]
    set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
    set held 0
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set wire [$net getWire]
        set special [odb::dbSWire_create $net ROUTED]
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set box [$shape cget -shape]
                if {[$box isVia]} {
                    set point [$shape cget -point]
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getVia]
                    }
                    odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
                } else {
                    odb::dbSBox_create $special [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                }
            }
        }
        # patches are no path shapes, so they come from the wire's codes, whose rectangle is the four values
        # that follow its code
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set layer NULL
        set x 0
        set y 0
        while {[set opcode [$decoder next]] != 12} {
            switch $opcode {
                0 - 1 - 2 - 3 {
                    set layer [$decoder getLayer]
                }
                4 {
                    lassign [$decoder getPoint] x y
                }
                5 {
                    lassign [$decoder getPoint_ext] x y
                }
                6 - 7 {
                    set via [expr {$opcode == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
                    set bottom [$via getBottomLayer]
                    set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
                }
                8 {
                    set index [$decoder getJunctionId]
                    lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
                    odb::dbSBox_create $special $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
                }
            }
        }
        odb::dbWire_destroy $wire
        $net clearGuides
        $net setSpecial
        incr held
    }
    utl::info FLW 621 "$held nets held as special wiring"
    global_route -allow_congestion
    detailed_route -output_drc $::env(SCRATCH_OUTPUT).drc.rpt -droute_end_iter 64 -verbose 1
    write_db $::env(SCRATCH_OUTPUT)
    exit
}

source flow/eco_in_place.tcl

# hold needs new cells, whose nets are routed in the scratch session above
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
# buffers come only where hold misses, and then with the full margin, since their nets are routed in the scratch
# session, which left corner spacing errors (ingress_bank.15) and a short (ingress_bank.16) against the held wires.
# without them nothing is routed again, and the incremental route, which would drop the wires of every swapped
# cell's nets, is not started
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

# route them in the scratch session and copy their wires back
if {[llength $changed] > 0} {
    set patched $::env(VIEWS).patched.def
    set routed $::env(VIEWS).scratch.odb
    write_def $patched
    exec env SCRATCH_OUTPUT=$routed INPUT=$patched openroad -exit -no_init -threads [ord::thread_count] flow/$level/eco.tcl \
        >& $::env(VIEWS).scratch.log
    if {![file exists $routed.drc.rpt] || [file size $routed.drc.rpt] > 0} {
        utl::error FLW 628 "the scratch route left violations, see $routed.drc.rpt"
    }
    set scratch [odb::dbDatabase_create]
    odb::read_db $scratch $routed
    set scratch_block [[$scratch getChip] getBlock]
}
set tech [[ord::get_db] getTech]
foreach name $changed {
    set source [$scratch_block findNet $name]
    set target [$block findNet $name]
    if {$source eq "NULL" || [$source getWire] eq "NULL"} {
        utl::error FLW 624 "the scratch route left $name without wires"
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $target]
    set decoder [odb::dbWireDecoder]
    $decoder begin [$source getWire]
    while {[set opcode [$decoder next]] != 12} {
        switch $opcode {
            0 {
                set layer [$tech findLayer [[$decoder getLayer] getName]]
                set type [$decoder getWireType]
                if {[$decoder peek] == 11} {
                    $decoder next
                    set rule [$decoder getRule]
                    set ndr [$block findNonDefaultRule [[$rule getNonDefaultRule] getName]]
                    $encoder newPath $layer $type [$ndr getLayerRule $layer]
                } else {
                    $encoder newPath $layer $type
                }
            }
            4 {
                $encoder addPoint {*}[$decoder getPoint]
            }
            5 {
                $encoder addPoint {*}[$decoder getPoint_ext]
            }
            6 {
                set via [$block findVia [[$decoder getVia] getName]]
                if {$via eq "NULL"} {
                    utl::error FLW 625 "via [[$decoder getVia] getName] of $name is not in the database"
                }
                $encoder addVia $via
            }
            7 {
                $encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]
            }
            8 {
                set index [$decoder getJunctionId]
                $encoder addRect {*}[lmap offset {0 1 2 3} {[$source getWire] getData [expr {$index + $offset}]}]
            }
            default {
                utl::error FLW 626 "wire code $opcode of $name is not copied"
            }
        }
    }
    $encoder end
}
utl::info FLW 627 "wires of [llength $changed] nets copied from the scratch route"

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
