# macros and their keep-outs, which no trunk buffer may enter
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    switch [[$inst getMaster] getName] {
        core_pll { lappend macro_boxes [list [$inst getBBox] [expr {$pll_ring + 1.0}]] }
        ingress_bank -
        egress_controller { lappend macro_boxes [list [$inst getBBox] [expr {$macro_halo + 1.0}]] }
    }
}

# a point outside every macro and its halo, moved to the nearest edge
proc free_point {x y} {
    global macro_boxes dbu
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
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        set pin [sta::find_pin [get_full_name [get_ports $name]]]
    }
    # a forwarded clock's port carries its own generated clock, whose source latency is the trunk's
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict size $times] == 0} {
        utl::error FLW 414 "no clock arrives at $name"
    }
    set clock [expr {[dict exists $times core_clk] ? "core_clk" : [lindex [dict keys $times] 0]}]
    return [expr {[dict get $times $clock slow] * 1e12}]
}

# latency and target of each trunk branch at the slow corner, in ps
# a partition's registers sit behind its clock pin by the partition's own mean latency, so its pin is clocked
# that much ahead of the top's registers; west_clk leaves at the mean latency of the banks' registers and
# east_clk at that of the top's registers, which launch the east outputs
proc branch_targets {} {
    global partition_latency
    set block [ord::get_db_block]
    set top [mean_clock_arrival core_clk slow]
    set targets [dict create top [list $top $top]]
    set west {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $partition_latency $master]} continue
        set inner [dict get $partition_latency $master]
        set latency [pin_latency [$inst getName]/clk]
        dict set targets [$inst getName] [list $latency [expr {$top - $inner}]]
        if {$master eq "ingress_bank"} {
            lappend west [expr {$latency + $inner}]
        }
    }
    dict set targets east_clk [list [pin_latency east_clk] $top]
    dict set targets west_clk [list [pin_latency west_clk] [expr {[tcl::mathop::+ {*}$west] / [llength $west]}]]
    return $targets
}
