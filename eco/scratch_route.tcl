# routing of an ECO's changed nets on a routed database, in scratch sessions that hold every other net
#
# a scratch session routes only the nets that the ECO left without wires; every other net is held as special
# wiring, which the router keeps and routes around, since a detailed route of a whole routed level takes hours and
# stopped on DRT-1231 at pins that no repair had touched. it reads a DEF, since from the database the router
# crashed as it wrote its access points back.
#
# a held wire cannot move, and the top's scratch route of fxs_switch.16 (2,437 nets) stayed at 16 to 53 violations
# from its 4th to its 46th pass, all on M2, each a new net against a held one. so the routing is done in rounds:
# after a round that leaves violations, the nets that its report names and the nets of the cells beside each
# violation are released (their wires destroyed in the ECO's session) and routed again in the next round, while
# the other nets of the round keep their new wires, held like the rest; where none of a violation's nets was held,
# the new cells beside it are placed again with a site of padding on each side. the bank's ECO file holds the first, single-round form of this code as it was signed off.
#
# wire decoder codes: 0 to 3 path, 4 point, 5 point with extension, 6 via, 7 technology via, 8 rectangle, 11 rule,
# 12 end

# a net's wire becomes special wiring of the same shapes, patches included; patches are no path shapes, so they
# come from the wire's codes, whose rectangle is the four values that follow its code
proc hold_as_special {net} {
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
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
                odb::dbSBox_create $special $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] \
                    [expr {$y + $y2}] NONE
            }
        }
    }
    odb::dbWire_destroy $wire
    $net clearGuides
    $net setSpecial
}

if {[info exists ::env(SCRATCH_OUTPUT)]} {
    set level $::env(LEVEL)
    set platform $::env(FLOW_HOME)/platforms/asap7
    # the level's settings only: this session links no netlist, so the timing commands of its closure file fail
    source flow/$level/settings.tcl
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
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        hold_as_special $net
        incr held
    }
    utl::info FLW 621 "$held nets held as special wiring"
    global_route -allow_congestion
    detailed_route -output_drc $::env(SCRATCH_OUTPUT).drc.rpt -droute_end_iter $::env(SCRATCH_PASSES) -verbose 1
    write_db $::env(SCRATCH_OUTPUT)
    exit
}

# the violations of a router's report: a list of {x1 y1 x2 y2 nets} in database units. a line that is none of the
# report's three kinds is an error, so that a changed format cannot pass as a clean route
proc read_violations {file} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set violations {}
    set report [open $file]
    set nets {}
    while {[gets $report line] >= 0} {
        if {[regexp {^violation type:} $line]} {
            set nets {}
        } elseif {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
            set nets [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
        } elseif {[regexp {^\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer \S+} $line -> \
            x1 y1 x2 y2]} {
            lappend violations [list {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}] $nets]
        } elseif {[string trim $line] ne ""} {
            utl::error FLW 632 "line of $file not understood: $line"
        }
    }
    close $report
    return $violations
}

# violations within a micron of each other are one place: a list of {x1 y1 x2 y2 nets}
proc violation_places {violations} {
    set join [[ord::get_db_block] getDbUnitsPerMicron]
    set places {}
    foreach violation $violations {
        lassign $violation x1 y1 x2 y2 nets
        set merged 0
        set index 0
        foreach place $places {
            lassign $place px1 py1 px2 py2 pnets
            if {$x1 <= $px2 + $join && $x2 >= $px1 - $join && $y1 <= $py2 + $join && $y2 >= $py1 - $join} {
                lset places $index [list [expr {min($x1, $px1)}] [expr {min($y1, $py1)}] [expr {max($x2, $px2)}] \
                    [expr {max($y2, $py2)}] [lsort -unique [concat $nets $pnets]]]
                set merged 1
                break
            }
            incr index
        }
        if {!$merged} {
            lappend places [list $x1 $y1 $x2 $y2 [lsort -unique $nets]]
        }
    }
    return $places
}

# standard cells whose outline meets a place grown by a margin in database units; a partition's outline meets
# every place beside it, so partitions are left out
proc instances_near {place margin} {
    lassign $place x1 y1 x2 y2
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] <= $x2 + $margin && [$box xMax] >= $x1 - $margin &&
            [$box yMin] <= $y2 + $margin && [$box yMax] >= $y1 - $margin} {
            lappend found $inst
        }
    }
    return $found
}

# nets that a round may release beside a violation: signal nets of at most this many pins, since a clock net or a
# wide net would move timing far from the violation
set release_fanout 16

# route the changed nets (names) in rounds of scratch sessions and copy their wires into the block; new_cells are
# the names of the cells that the ECO added or moved. after a round with violations, the wires of the nets that it
# routed and that no violation calls back are copied into the block and held in the next round, which routes only
# the released nets. returns the names of every net that it routed
proc route_changed {changed new_cells rounds passes} {
    global release_fanout
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set pending {}
    foreach name $changed {
        dict set pending $name 1
    }
    set routed $pending
    for {set round 1} {1} {incr round} {
        set patched $::env(VIEWS).patched.def
        set output $::env(VIEWS).scratch.odb
        file delete -force $output $output.drc.rpt
        write_def $patched
        exec env SCRATCH_OUTPUT=$output SCRATCH_PASSES=$passes INPUT=$patched \
            openroad -exit -no_init -threads [ord::thread_count] flow/eco_route.tcl >& $::env(VIEWS).scratch.$round.log
        if {![file exists $output] || ![file exists $output.drc.rpt]} {
            utl::error FLW 633 "scratch round $round wrote no database or no report, see $::env(VIEWS).scratch.$round.log"
        }
        set violations [read_violations $output.drc.rpt]
        utl::info FLW 634 "scratch round $round: [dict size $pending] nets, [llength $violations] violations"
        if {[llength $violations] == 0} {
            copy_wires $output [dict keys $pending]
            break
        }
        if {$round == $rounds} {
            utl::error FLW 628 "the scratch route left violations after $rounds rounds, see $output.drc.rpt"
        }
        # release: the nets that the report names, then the small signal nets of the cells beside each place,
        # within a margin that grows with the round, whether held or routed in this round
        set margin [expr {round(1.0 * $round * $units)}]
        set released {}
        set padded {}
        foreach place [violation_places $violations] {
            set held 0
            foreach name [lindex $place 4] {
                set net [$block findNet $name]
                if {$net eq "NULL" || [$net isSpecial]} continue
                dict set released $name 1
                if {[$net getWire] ne "NULL"} {
                    incr held
                }
            }
            foreach inst [instances_near $place $margin] {
                if {$held == 0 && [lsearch -exact $new_cells [$inst getName]] >= 0} {
                    lappend padded $inst
                }
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" ||
                        [llength [$net getITerms]] > $release_fanout} continue
                    if {[$net getWire] ne "NULL" || [dict exists $pending [$net getName]]} {
                        dict set released [$net getName] 1
                    }
                }
            }
        }
        # new cells at a place whose nets were all routed in this round move, one site of padding on each side,
        # with every other cell locked
        set padded [lsort -unique $padded]
        if {[llength $padded] > 0} {
            set locked {}
            foreach inst [$block getInsts] {
                if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $padded $inst] < 0} {
                    $inst setPlacementStatus LOCKED
                    lappend locked $inst
                }
            }
            foreach inst $padded {
                set_placement_padding -instances [$inst getName] -left 1 -right 1
            }
            detailed_placement
            foreach inst $locked {
                $inst setPlacementStatus PLACED
            }
            foreach inst $padded {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial]} {
                        dict set released [$net getName] 1
                    }
                }
            }
        }
        set kept {}
        foreach name [dict keys $pending] {
            if {![dict exists $released $name]} {
                lappend kept $name
            }
        }
        copy_wires $output $kept
        foreach name [dict keys $released] {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            dict set routed $name 1
        }
        set pending $released
        utl::info FLW 635 "scratch round $round: [dict size $released] nets released, [llength $padded] new cells placed again"
    }
    return [dict keys $routed]
}

proc iota {count} {
    set list {}
    for {set index 0} {$index < $count} {incr index} {
        lappend list $index
    }
    return $list
}

# the router's own check of the block's wiring in the box of the named nets' pins grown by 2 um. the check works
# a gcell at a time and reports cuts of shapes at the gcells' and the box's edges as violations (on 6_final of
# egress_controller.12, 212 markers on the routing grid's 0.57 um gcells, where sign-off, on gcells of 1.9 to
# 3 um, kept only its 124 corner-spacing markers), so it runs on gcells of 1.871 and 2.428 um, and a violation is
# a marker found alike on both, more than 0.5 um inside the box. the routing grid is put back afterwards
proc check_in_block {names file} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set x1 inf
    set y1 inf
    set x2 -inf
    set y2 -inf
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 639 "no net $name to check"
        }
        set boxes [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
        foreach bterm [$net getBTerms] {
            lappend boxes [$bterm getBBox]
        }
        foreach box $boxes {
            set x1 [expr {min($x1, [$box xMin])}]
            set y1 [expr {min($y1, [$box yMin])}]
            set x2 [expr {max($x2, [$box xMax])}]
            set y2 [expr {max($y2, [$box yMax])}]
        }
    }
    set die [$block getDieArea]
    set grow [expr {2 * $units}]
    set x1 [expr {max([$die xMin], int($x1) - $grow)}]
    set y1 [expr {max([$die yMin], int($y1) - $grow)}]
    set x2 [expr {min([$die xMax], int($x2) + $grow)}]
    set y2 [expr {min([$die yMax], int($y2) + $grow)}]
    utl::info FLW 645 "checking the box $x1 $y1 $x2 $y2"
    set grid [$block getGCellGrid]
    set routing_x [lmap index [iota [$grid getNumGridPatternsX]] {$grid getGridPatternX $index}]
    set routing_y [lmap index [iota [$grid getNumGridPatternsY]] {$grid getGridPatternY $index}]
    set edge [expr {round(0.5 * $units)}]
    set found {}
    foreach step_um {1.871 2.428} {
        set step [expr {round($step_um * $units)}]
        $grid resetGrid
        $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
        $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
        file delete -force $file.$step_um
        drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $file.$step_um
        if {![file exists $file.$step_um]} {
            utl::error FLW 638 "the check of the block wrote no report $file.$step_um"
        }
        set markers {}
        foreach violation [read_violations $file.$step_um] {
            lassign $violation vx1 vy1 vx2 vy2
            if {($vx1 - $x1 < $edge && $x1 > [$die xMin]) || ($x2 - $vx2 < $edge && $x2 < [$die xMax]) ||
                ($vy1 - $y1 < $edge && $y1 > [$die yMin]) || ($y2 - $vy2 < $edge && $y2 < [$die yMax])} continue
            dict set markers [lrange $violation 0 3] $violation
        }
        lappend found $markers
    }
    # the routing grid again, from its patterns
    $grid resetGrid
    foreach pattern $routing_x {
        $grid addGridPatternX {*}$pattern
    }
    foreach pattern $routing_y {
        $grid addGridPatternY {*}$pattern
    }
    set both {}
    dict for {box violation} [lindex $found 0] {
        if {[dict exists [lindex $found 1] $box]} {
            lappend both $violation
        }
    }
    utl::info FLW 646 "[dict size [lindex $found 0]] and [dict size [lindex $found 1]] markers on the two grids, [llength $both] on both"
    return $both
}

# copy the wires of the named nets from a scratch database into the block
proc copy_wires {database names} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set scratch [odb::dbDatabase_create]
    odb::read_db $scratch $database
    set scratch_block [[$scratch getChip] getBlock]
    foreach name $names {
        set source [$scratch_block findNet $name]
        set target [$block findNet $name]
        if {$source eq "NULL" || [$source getWire] eq "NULL"} {
            utl::error FLW 624 "the scratch route left $name without wires"
        }
        if {[$target getWire] ne "NULL"} {
            utl::error FLW 636 "$name is to be copied from the scratch route but has wires"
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
    odb::dbDatabase_destroy $scratch
    utl::info FLW 627 "wires of [llength $names] nets copied from [file tail $database]"
}
