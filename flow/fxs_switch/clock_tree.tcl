source flow/load.tcl
source flow/$level/closure.tcl
source flow/$level/clock_procs.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
unset_case_analysis [get_ports {scan_mode scan_enable}]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_wire_rc -clock -layer M5

# PLL and partitions
set partitions {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        core_pll { set pll $inst }
        ingress_bank -
        egress_controller { lappend partitions $inst }
    }
}
set pll_out [$pll findITerm clk_out]
set root [$pll_out getNet]

# trunk sinks
# the partitions' clock pins and the forwarded clock ports leave the core clock net here; the tree builder
# balances only the top's own registers, and the trunk below drives the rest at latencies chosen for them
set trunk_sinks {}
set port_buffers {}
foreach iterm [$root getITerms] {
    if {[$iterm getInst] in $partitions} {
        lappend trunk_sinks [list [[$iterm getInst] getName] $iterm]
    }
}
foreach bterm [$root getBTerms] {
    lappend trunk_sinks [list [$bterm getName] $bterm]
}
# synthesis drives a second port of the same net through a buffer, which the trunk replaces
foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {$inst in $partitions || $iterm eq $pll_out || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] != 1 || [llength [$output getBTerms]] == 0} continue
    foreach bterm [$output getBTerms] {
        lappend trunk_sinks [list [$bterm getName] $bterm]
    }
    lappend port_buffers $inst
}
set sink_nets {}
foreach sink $trunk_sinks {
    # the net is marked as a clock only after the tree is built, which would otherwise take the port for a root
    set net [odb::dbNet_create $block trunk_[string map {/ _ [ _ ] _} [lindex $sink 0]]_end]
    [lindex $sink 1] connect $net
    dict set sink_nets [lindex $sink 0] $net
}
foreach inst $port_buffers {
    odb::dbInst_destroy $inst
}

# clock gates beside their registers
# the tree builder puts a gated branch's root buffer among its registers and leaves the gate where placement put
# it, so the top's 128 gates (ICGx1) each drove 20 to 64 um of clock wire, which global routing read at up to
# 373 ps of slew and 182 ps of delay, and a hold miss of 96 ps that placement parasitics did not show
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm GCLK]
    set loads [lmap iterm [[$output getNet] getITerms] {expr {$iterm eq $output ? [continue] : $iterm}}]
    if {[llength $loads] == 0} continue
    set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    incr gates
}
detailed_placement -max_displacement $legalize_reach
utl::info FLW 413 "$gates clock gates moved to their registers"

# top tree
# its root goes behind a buffer of its own at the PLL output, since the tree builder takes no net that a macro
# drives, and delay can then be added in front of that buffer
set top_net [add_net trunk_top_0]
set top_root_net [add_net trunk_top_root]
foreach iterm [$root getITerms] {
    if {$iterm eq $pll_out} continue
    $iterm disconnect
    $iterm connect $top_root_net
}
add_buffer $trunk_buffer trunk_top_root {*}[sink_location $pll_out] $top_net $top_root_net
add_buffer $trunk_buffer trunk_top_head {*}[sink_location $pll_out] $root $top_net
set branch_heads [dict create top $top_net]
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -sink_clustering_size 20 -sink_clustering_max_diameter 40 -balance_levels -repair_clock_nets -no_insertion_delay

dict for {name net} $sink_nets {
    $net setSigType CLOCK
}

# trunk branches
# each branch starts at the PLL output and runs north or south, then east or west, with a buffer every trunk_step.
# a branch whose row would cross a macro goes round it (trunk_corners), and its last buffer stands at the sink, so
# that the wire into a partition's clock pin is short. in fxs_switch.16 the rows of banks 1 and 2 ran through the
# controller: the free-point rule pushed their last buffers to its edges, from where 82 um of clock wire ran round
# its corner to u_bank1's pin, routed on M3 and M4 (154.5 ps of slew at the pin, 51 ps of wire delay, and a 51.5 ps
# hold miss at that bank's inputs)
lassign [$pll_out getAvgXY] found pll_x pll_y
set step [expr {round($trunk_step * $dbu)}]
set core [$block getCoreArea]

# corners of a branch's path from the PLL to a sink. a row that would cross macros is left before them: the path
# runs above or below them, whichever is shorter, to their edge on the sink's side, and from there along that
# edge to the sink's row. own is the sink's macro, which its row ends at
proc trunk_corners {from_x from_y to_x to_y own} {
    global macro_boxes dbu
    set below {}
    set above {}
    set near {}
    foreach entry $macro_boxes {
        lassign $entry box clearance
        if {$own ne "" && [$box xMin] == [$own xMin] && [$box yMin] == [$own yMin]} continue
        set clearance [expr {round($clearance * $dbu)}]
        set left [expr {[$box xMin] - $clearance}]
        set right [expr {[$box xMax] + $clearance}]
        set bottom [expr {[$box yMin] - $clearance}]
        set top [expr {[$box yMax] + $clearance}]
        if {$to_y > $bottom && $to_y < $top && max($from_x, $to_x) > $left && min($from_x, $to_x) < $right} {
            lappend below $bottom
            lappend above $top
            lappend near [expr {$to_x < $from_x ? $left : $right}]
        }
    }
    if {[llength $below] == 0} {
        return [list [list $from_x $from_y] [list $from_x $to_y] [list $to_x $to_y]]
    }
    set low [tcl::mathfunc::min {*}$below]
    set high [tcl::mathfunc::max {*}$above]
    set row [expr {abs($from_y - $low) + abs($to_y - $low) <= abs($from_y - $high) + abs($to_y - $high) ? $low : $high}]
    set edge [expr {$to_x < $from_x ? [tcl::mathfunc::min {*}$near] : [tcl::mathfunc::max {*}$near]}]
    return [list [list $from_x $from_y] [list $from_x $row] [list $edge $row] [list $edge $to_y] [list $to_x $to_y]]
}

# the point a distance along a path of corners, held inside the core
proc path_point {corners distance} {
    global core
    for {set index 1} {$index < [llength $corners]} {incr index} {
        lassign [lindex $corners [expr {$index - 1}]] x1 y1
        lassign [lindex $corners $index] x2 y2
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$distance <= $length || $index == [llength $corners] - 1} {
            set fraction [expr {$length == 0 ? 0.0 : min(1.0, double($distance) / $length)}]
            set x [expr {round($x1 + ($x2 - $x1) * $fraction)}]
            set y [expr {round($y1 + ($y2 - $y1) * $fraction)}]
            return [list [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]]
        }
        set distance [expr {$distance - $length}]
    }
}

foreach sink $trunk_sinks {
    lassign $sink name term
    lassign [sink_location $term] sink_x sink_y
    set own [expr {[string match *dbITerm* $term] ? [[$term getInst] getBBox] : ""}]
    set corners [trunk_corners $pll_x $pll_y $sink_x $sink_y $own]
    set length 0
    for {set index 1} {$index < [llength $corners]} {incr index} {
        lassign [lindex $corners [expr {$index - 1}]] x1 y1
        lassign [lindex $corners $index] x2 y2
        incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    set count [expr {max(1, int(ceil(double($length) / $step)))}]
    set label [string map {/ _ [ _ ] _} $name]
    set input [add_net trunk_${label}_0]
    set head_net $input
    for {set index 0} {$index < $count} {incr index} {
        set output [expr {$index == $count - 1 ? [dict get $sink_nets $name] : [add_net trunk_${label}_[expr {$index + 1}]]}]
        set point [path_point $corners [expr {($index + 1) * $length / $count}]]
        add_buffer $trunk_buffer trunk_${label}_buffer_$index {*}$point $input $output
        set input $output
    }
    dict set branch_heads $name $head_net
    set route [join [lmap corner $corners {format (%.1f,%.1f) {*}[lmap v $corner {expr {double($v) / $dbu}}]}] " "]
    utl::info FLW 410 "trunk to $name: $count buffers over [format %.1f [expr {double($length) / $dbu}]] um by $route"
}

dict for {name head} $branch_heads {
    if {$name eq "top"} continue
    set label [string map {/ _ [ _ ] _} $name]
    add_buffer $trunk_buffer trunk_${label}_root {*}[sink_location $pll_out] $root $head
}
global_connect
detailed_placement -max_displacement $legalize_reach
check_supplies {VDD VSS}

write_db $::env(OUTPUT)
