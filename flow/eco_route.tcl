# routing of an ECO's changed nets on a routed database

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

# copy the wires of the named nets from another database of the block, into nets that have none
proc copy_wires {database names} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set source_db [odb::dbDatabase_create]
    odb::read_db $source_db $database
    set source_block [[$source_db getChip] getBlock]
    foreach name $names {
        set source [$source_block findNet $name]
        set target [$block findNet $name]
        if {$source eq "NULL" || [$source getWire] eq "NULL"} {
            utl::error FLW 624 "$name has no wires in [file tail $database]"
        }
        if {[$target getWire] ne "NULL"} {
            utl::error FLW 636 "$name is to be copied from [file tail $database] but has wires"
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
    odb::dbDatabase_destroy $source_db
    utl::info FLW 627 "wires of [llength $names] nets copied from [file tail $database]"
}

# the nets that the ECO left without wires are routed in the block, beside every other net's wires, so that the
# router judges each rule between them, corner spacing included. the router takes every net from its guides again,
# so this costs about a detailed route of the level. it stops on DRT-1231 at pins without an access point that no
# edit touched (seen on a scan enable pin of the controller); the nets of those pins lose their wires and the route
# runs again. antenna repair costs another pass, so it runs only where the route left a violation
proc route_in_block {changed} {
    set block [ord::get_db_block]
    set report $::env(VIEWS).route.drc.rpt
    for {set attempt 1} {1} {incr attempt} {
        file delete -force $report
        if {![catch {tee -variable output {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1}} message]} {
            break
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {$attempt == 3 || [llength $pins] == 0} {
            utl::error FLW 637 "the ECO's route stopped: $message"
        }
        foreach {line pin} $pins {
            set pin [string map {\\ {}} $pin]
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                utl::error FLW 638 "no instance for $pin in the router's message"
            }
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            utl::info FLW 639 "route $attempt stopped at $pin, whose net is routed again"
        }
    }
    set rounds 0
    while {[check_antennas] > 0 && $rounds < 3} {
        repair_antennas -ratio_margin 10
        detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
        incr rounds
    }
    if {![file exists $report]} {
        utl::error FLW 633 "the ECO's route wrote no report"
    }
    set violations [read_violations $report]
    if {[llength $violations] > 0} {
        utl::error FLW 628 "the ECO's route left [llength $violations] violations, see $report"
    }
    utl::info FLW 634 "[llength $changed] nets routed in the block with no violation"
}
