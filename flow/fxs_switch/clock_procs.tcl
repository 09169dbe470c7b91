# macros and their keep-outs, which no trunk buffer may enter
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    switch [[$inst getMaster] getName] {
        core_pll { lappend macro_boxes [list [$inst getBBox] [expr {$pll_ring + 1.0}]] }
        ingress_bank -
        egress_controller { lappend macro_boxes [list [$inst getBBox] [expr {$macro_halo + 1.0}]] }
    }
}

# channels without rows north and south of the controller and west of it, so a trunk crosses them without a
# buffer: each with the axis along which a buffer leaves it
set lane_channels {}
foreach inst [[ord::get_db_block] getInsts] {
    switch [[$inst getMaster] getName] {
        egress_controller { set box [$inst getBBox] }
        ingress_bank { set bank_box [$inst getBBox] }
    }
}
set die [[ord::get_db_block] getDieArea]
set halo [expr {round($macro_halo * [[ord::get_db_block] getDbUnitsPerMicron])}]
lappend lane_channels [list x [expr {[$box xMin] - $halo}] [expr {[$box yMax] + $halo}] [expr {[$box xMax] + $halo}] [$die yMax]]
lappend lane_channels [list x [expr {[$box xMin] - $halo}] [$die yMin] [expr {[$box xMax] + $halo}] [expr {[$box yMin] - $halo}]]
lappend lane_channels [list y [expr {[$bank_box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMin] - $halo}] [expr {[$box yMax] + $halo}]]

# a point outside every macro and its halo, moved to the nearest edge, and outside the channels without rows,
# moved to the nearer of their edges along the channel's axis
proc free_point {x y} {
    global macro_boxes lane_channels dbu
    set step [expr {round(2.0 * $dbu)}]
    foreach channel $lane_channels {
        lassign $channel axis left bottom right top
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        if {$axis eq "x"} {
            set x [expr {$x - $left < $right - $x ? $left - $step : $right + $step}]
        } else {
            set y [expr {$y - $bottom < $top - $y ? $bottom - $step : $top + $step}]
        }
    }
    foreach entry $macro_boxes {
        lassign $entry box clearance
        set clearance [expr {round($clearance * $dbu)}]
        set left [expr {[$box xMin] - $clearance}]
        set right [expr {[$box xMax] + $clearance}]
        set bottom [expr {[$box yMin] - $clearance}]
        set top [expr {[$box yMax] + $clearance}]
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
            [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

proc add_buffer {master name x y input output} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lassign [free_point $x $y] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc sink_location {term} {
    if {[string match *dbBTerm* $term]} {
        set box [$term getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$term getAvgXY] found x y
    return [list $x $y]
}

proc pin_latency {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port ne "NULL"} {
        # a forwarded clock's port carries only its generated clock, whose latency OpenSTA mixes across the
        # corners of one session, so the port is measured at the trunk buffer that drives it
        foreach iterm [[$port getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise 1]
    if {![dict exists $times core_clk]} {
        utl::error FLW 414 "no core clock arrives at $name"
    }
    return [expr {[dict get $times core_clk slow] * 1e12}]
}

# mean latency at the slow corner of the registers that launch the paths to some ports, in ps
proc launch_latency {ports} {
    set launching {}
    foreach inst [get_fanin -to $ports -startpoints_only -only_cells] {
        dict set launching [get_full_name $inst] 1
    }
    set times {}
    foreach pin [all_registers -clock_pins] {
        if {![dict exists $launching [get_full_name [$pin instance]]]} continue
        set time [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $time core_clk]} {
            lappend times [dict get $time core_clk slow]
        }
    }
    if {[llength $times] == 0} {
        utl::error FLW 416 "no register clocked by core_clk launches a path to the [llength $ports] ports given"
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
}

# latency and target of each trunk branch at the slow corner, in ps
# a partition's registers sit behind its clock pin by the partition's own mean latency, so its pin is clocked
# that much ahead of the top's registers. west_clk leaves when the banks' registers are clocked, which is the
# top's mean once the banks are balanced, and east_clk with the top's registers that launch the east outputs
proc branch_targets {} {
    global partition_latency
    set block [ord::get_db_block]
    set top [mean_clock_arrival core_clk slow]
    set targets [dict create top [list $top $top]]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $partition_latency $master]} continue
        set latency [pin_latency [$inst getName]/clk]
        dict set targets [$inst getName] [list $latency [expr {$top - [dict get $partition_latency $master]}]]
    }
    dict set targets east_clk [list [pin_latency east_clk] [launch_latency [get_ports egress*]]]
    dict set targets west_clk [list [pin_latency west_clk] $top]
    return $targets
}
