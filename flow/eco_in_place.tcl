set ::clock_tree_built 1
source flow/load.tcl
source flow/$level/closure.tcl
set block [ord::get_db_block]
set spef $::env(VIEWS).routed.spef

# the constraints time the ports from the register nearest the mean clock arrival, chosen when they are read, so
# they are read again once the parasitics are in; read before them, the bank's ports came 4 ps off sign-off
proc read_parasitics {spef} {
    read_spef $spef
    read_constraints constraints/$::level.func.sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
}

# sign-off extracts on its own and picks its own register near the mean, which still launched the controller's
# ports 3 ps later than this stage did (setup -0.7 ps against +2.2), so the swaps aim 4 ps above the margin
set swap_margin [expr {$eco_setup_margin + 4}]

# an ECO's detailed route on a routed partition stopped on DRT-1231 in both partitions, at pins that no repair had
# touched, so this stage only swaps cells to another threshold, which keeps every pin shape, and routes nothing
# again. repair_timing drops the wires of each net that it touches, so the swaps are chosen in a session of their
# own (SWAP_LIST) and applied to the routed database here. hold and slew are left as routed, since their repair
# needs buffers and new routes
# drivers of the pins over their slew limit, each with its fastest in-place twin
proc slew_violators {} {
    tee -quiet -variable report {report_check_types -max_slew -violators}
    set swaps {}
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} continue
        set iterm [[ord::get_db_block] findITerm $pin]
        if {$iterm eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set name [[$inst getMaster] getName]
            if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} fast]} continue
            if {[[ord::get_db] findMaster $fast] ne "NULL"} {
                dict set swaps [$inst getName] $fast
            }
        }
    }
    return $swaps
}

if {[info exists ::env(SWAP_LIST)]} {
    read_parasitics $spef
    set masters_before [dict create]
    foreach inst [$block getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental -allow_congestion
    repair_timing -setup -sequence vt_swap -setup_margin $swap_margin -max_passes 20 -skip_last_gasp
    dict for {name master} [slew_violators] {
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    }
    set list [open $::env(SWAP_LIST) w]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict get $masters_before [$inst getName]] ne $master} {
            puts $list [list [$inst getName] $master]
        }
    }
    close $list
    exit
}

proc wired_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            incr count
        }
    }
    return $count
}

# timing on extracted parasitics
write_db $::env(OUTPUT)
exec env EXTRACT_INPUT=$::env(INPUT) EXTRACT_OUTPUT=$spef openroad -exit -no_init -threads [ord::thread_count] flow/extract.tcl \
    >& $::env(VIEWS).extract.log
read_parasitics $spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
if {[sta::worst_slack_cmd max] * 1e12 >= $swap_margin && [slew_violators] eq {}} {
    utl::info FLW 601 "no violation left, the routed database passes unchanged"
} else {
    # swaps
    set swap_list $::env(VIEWS).swaps
    exec env SWAP_LIST=$swap_list INPUT=$::env(INPUT) VIEWS=$::env(VIEWS) \
        openroad -exit -no_init -threads [ord::thread_count] flow/eco_in_place.tcl >& $::env(VIEWS).swaps.log
    set wired [wired_nets]
    global_route -start_incremental -allow_congestion
    set swaps 0
    set list [open $swap_list]
    while {[gets $list line] >= 0} {
        lassign $line name master
        set cell [$block findInst $name]
        set new [[ord::get_db] findMaster $master]
        if {$cell eq "NULL" || $new eq "NULL"} {
            utl::error FLW 611 "swap of $name to $master names no cell"
        }
        set old [$cell getMaster]
        if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
            utl::error FLW 611 "swap of $name to $master is not in place"
        }
        $cell swapMaster $new
        incr swaps
    }
    close $list
    if {[wired_nets] != $wired} {
        utl::error FLW 612 "the swaps dropped the wires of [expr {$wired - [wired_nets]}] nets"
    }
    utl::info FLW 613 "$swaps cells swapped in place, no net routed again"
    utl::info FLW 614 "[dict size [slew_violators]] drivers left with a pin over its slew limit"

    # the extracted parasitics still hold, since no wire moved
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    write_db $::env(OUTPUT)
}
