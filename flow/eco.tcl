set ::clock_tree_built 1
source flow/load.tcl
source flow/$level/closure.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# connections and places, compared before and after the repair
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

# the routed database passes unchanged unless the repair below ends
write_db $::env(OUTPUT)

# timing on extracted parasitics
set spef $::env(VIEWS).routed.spef
exec env EXTRACT_INPUT=$::env(INPUT) EXTRACT_OUTPUT=$spef openroad -exit -no_init -threads [ord::thread_count] flow/extract.tcl \
    >& $::env(VIEWS).extract.log
read_spef $spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
if {$setup_slack >= $eco_setup_margin && $hold_slack >= $eco_hold_margin} {
    utl::info FLW 601 "no violation left, the routed database passes unchanged"
} else {
    set pins_before [net_pins]
    set places_before [locations]

    # repair
    # unchanged cells are locked while the repaired ones are legalized, so that only new and resized cells move
    remove_fillers
    dict for {layer adjustment} $routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental -allow_congestion
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $eco_setup_margin -max_passes 10
    # as at global route, hold repair may not break setup
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5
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

    # wires of every net whose pins changed or moved are routed again
    set places_after [locations]
    set moved {}
    dict for {name place} $places_after {
        if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
            dict set moved $name 1
        }
    }
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set changed [expr {![dict exists $pins_before $name] ||
            [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                if {[dict exists $moved [[$iterm getInst] getName]]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    # the repair commands already drop the wires of the nets that they change, so every net left without a wire is
    # counted here
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr rerouted
        }
    }
    utl::info FLW 602 "[dict size $moved] cells new, resized or moved; $rerouted nets routed again"
    # the incremental route stopped with congestion on the bank (GRT-0116) although the full one had none, so
    # the detailed router is left to settle what the guides overfill
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $::env(OUTPUT).drc.rpt -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1
    set rounds 0
    while {[check_antennas] > 0 && $rounds < 3} {
        repair_antennas -ratio_margin 10
        detailed_route -output_drc $::env(OUTPUT).drc.rpt -droute_end_iter 64 -verbose 1
        incr rounds
    }
    check_antennas -report_file $::env(OUTPUT).antenna.rpt

    # fill and the timing that results
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    check_supplies {VDD VSS}
    write_db $::env(OUTPUT)
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}
