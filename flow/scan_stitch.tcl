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

# port buffer placed at its port and legalized with the rest
proc port_buffer {bterm name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - $height)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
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

# clock gate of a register, or an empty string for an ungated one
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[set driver [net_driver $net]] ne ""} {
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            return [$cell getName]
        }
        if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
            return ""
        }
        set net [[$cell getFirstInput] getNet]
    }
    return ""
}

# serpentine of 5 um rows over items of {name x y}
proc serpentine {items} {
    set row_height [expr {round(5.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set keyed {}
    foreach item $items {
        lassign $item name x y
        set row [expr {int($y) / $row_height}]
        lappend keyed [list $name $row [expr {$row % 2 ? -$x : $x}]]
    }
    return [lmap item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $item 0}]
}

# order by location: equal-count vertical strips, each walked in a serpentine of 5 um rows
# the registers behind one clock gate stay together, since their clock runs well apart from the ungated ones and
# every step between the two needs hold buffers in shift
set chains {}
foreach {root flops} $domain_list {
    set count [dict get $shares $root]
    set units {}
    foreach inst $flops {
        set gate [clock_gate_of $inst]
        dict lappend units [expr {$gate eq "" ? [$inst getName] : $gate}] $inst
    }
    set places {}
    dict for {unit members} $units {
        set x 0.0
        set y 0.0
        foreach inst $members {
            lassign [$inst getLocation] inst_x inst_y
            set x [expr {$x + $inst_x}]
            set y [expr {$y + $inst_y}]
        }
        lappend places [list $unit [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }
    set size [expr {int(ceil(double([llength $flops]) / $count))}]
    set strips [lrepeat $count {}]
    set strip 0
    set filled 0
    foreach place [lsort -real -index 1 $places] {
        if {$filled >= $size && $strip < $count - 1} {
            incr strip
            set filled 0
        }
        lset strips $strip [concat [lindex $strips $strip] [list $place]]
        incr filled [llength [dict get $units [lindex $place 0]]]
    }
    foreach members $strips {
        if {[llength $members] == 0} {
            utl::error FLW 504 "a scan chain of $root holds no flop"
        }
        set order {}
        foreach unit [serpentine $members] {
            set insts [dict get $units $unit]
            if {[llength $insts] == 1} {
                lappend order [lindex $insts 0]
                continue
            }
            set named [dict create]
            foreach inst $insts {
                dict set named [$inst getName] $inst
            }
            set items [lmap inst $insts {list [$inst getName] {*}[$inst getLocation]}]
            foreach name [serpentine $items] {
                lappend order [dict get $named $name]
            }
        }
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
    # every scan port gets a buffer of its own, since a chain end may otherwise gain none from hold repair
    set in_term [$block findBTerm $scan_input]
    set in_buffer [port_buffer $in_term scan_input_buffer_$index]
    [$in_buffer findITerm A] connect [$in_term getNet]
    set previous [odb::dbNet_create $block scan_input_net_$index]
    [$in_buffer findITerm Y] connect $previous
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
    set out_buffer [port_buffer $out_term scan_output_buffer_$index]
    [$out_buffer findITerm A] connect $previous
    set out_net [odb::dbNet_create $block scan_output_net_$index]
    [$out_buffer findITerm Y] connect $out_net
    $out_term connect $out_net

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
