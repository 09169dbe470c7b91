set block [ord::get_db_block]

# driver of a net, or an empty string for a port or an undriven net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# scan ports that the RTL leaves free: inputs with no load, outputs tied low through buffers
proc tied_low {net} {
    while {[set driver [net_driver $net]] ne ""} {
        set master [[[$driver getInst] getMaster] getName]
        if {[string match TIELO* $master]} {
            return 1
        }
        if {![string match BUF* $master]} {
            return 0
        }
        set net [[[$driver getInst] getFirstInput] getNet]
    }
    return 0
}

# clock domain of a register, traced back through buffers, inverters and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[set driver [net_driver $net]] ne ""} {
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$cell getFirstInput] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            return "[$cell getName]/[[$driver getMTerm] getName]"
        }
    }
    set bterms [$net getBTerms]
    return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : [$net getName]}]
}

set free_inputs {}
set free_outputs {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[string match scan_in* $name] && [llength [$net getITerms]] == 0} {
        lappend free_inputs $name
    }
    if {[string match scan_out* $name] && [tied_low $net]} {
        lappend free_outputs $name
    }
}
set free_inputs [lsort -dictionary $free_inputs]
set free_outputs [lsort -dictionary $free_outputs]
if {[llength $free_inputs] == 0 || [llength $free_inputs] != [llength $free_outputs]} {
    utl::error FLW 501 "free scan ports do not pair up: [llength $free_inputs] inputs, [llength $free_outputs] outputs"
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend domains [clock_root $inst] $inst
    }
}

# chains divided among the domains by flop count, at least one each
set chain_count [llength $free_inputs]
if {[dict size $domains] > $chain_count} {
    utl::error FLW 502 "[dict size $domains] clock domains need more than $chain_count chains"
}
set shares {}
set left $chain_count
set domain_list [lsort -stride 2 -index 0 $domains]
foreach {root flops} $domain_list {
    dict set shares $root 1
    incr left -1
}
while {$left > 0} {
    set worst ""
    foreach {root flops} $domain_list {
        set load [expr {double([llength $flops]) / [dict get $shares $root]}]
        if {$worst eq "" || $load > $worst_load} {
            set worst $root
            set worst_load $load
        }
    }
    dict incr shares $worst
    incr left -1
}

# order by location: equal-count vertical strips, each walked in a serpentine of 5 um rows
set chains {}
set row_height [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
foreach {root flops} $domain_list {
    set count [dict get $shares $root]
    set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]}]]
    set size [expr {int(ceil(double([llength $by_x]) / $count))}]
    for {set strip 0} {$strip < $count} {incr strip} {
        set members [lrange $by_x [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
        set keyed {}
        foreach member $members {
            lassign $member inst x y
            set row [expr {$y / $row_height}]
            lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
        }
        set order [lmap member [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $member 0}]
        # a synchronizer's first stage must not drive the scan output
        if {[string match $sync_first_stage [[lindex $order end] getName]]} {
            set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
        }
        lappend chains $order
    }
}

# stitch
set index 0
foreach chain $chains {
    set scan_input [lindex $free_inputs $index]
    set scan_output [lindex $free_outputs $index]
    # a long chain is stitched all the same and left to the floorplan check, which fails it
    if {[llength $chain] > 1500} {
        utl::warn FLW 503 "chain $index holds [llength $chain] flops, more than 1500"
    }
    set previous [[$block findBTerm $scan_input] getNet]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set output_pin [$inst findITerm QN]
        if {[$output_pin getNet] eq "NULL"} {
            $output_pin connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output_pin getNet]
    }
    set out_term [$block findBTerm $scan_output]
    set tied [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous

    # remove the tie-off left without a load
    while {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set cell [[net_driver $tied] getInst]
        set tie [string match TIE* [[$cell getMaster] getName]]
        set source [expr {$tie ? "" : [[$cell getFirstInput] getNet]}]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $tied
        if {$tie} break
        set tied $source
    }
    utl::info FLW 3 "chain $index: $scan_input to $scan_output, [llength $chain] flops"
    incr index
}
