source flow/load.tcl
source flow/$level/closure.tcl
set block [ord::get_db_block]
unset_case_analysis [get_ports {scan_mode scan_enable}]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
# the tree is routed on M4 and M5, whose resistance is well under the platform's clock estimate
set_wire_rc -clock -layer M5

# register file clock pins
# they are taken off the clock net during the build and then joined to the nearest leaf net, since the tree
# builder would otherwise give them a macro tree of their own that is clocked well ahead of the flops
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
        lappend macro_clocks $iterm
        $iterm disconnect
    }
}

# tree
repair_clock_inverters
# the register rows behind clock gates are kept at the depth of the ungated registers
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -sink_clustering_size 20 -sink_clustering_max_diameter 40 -balance_levels -repair_clock_nets

# leaf nets wider than the limit get a second buffer of the same size, on the same input net, beside their far
# registers, and a leaf buffer far from its registers is moved to them
# the tree builder does not place the leaves of a gated branch by their registers: in the bank one leaf buffer
# stood 100 um from its 8 registers, which saw 93 ps of clock slew at the typical corner against 60 ps, and six
# leaf nets spread over more than 60 um. a buffer behind the old one, tried in the ECO stage, clocked the far
# registers 100 ps late
proc sink_groups {iterms limit} {
    set points [lmap iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        list $iterm $x $y
    }]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] < 2 || $width + $height <= $limit} {
        return [list $iterms]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    set low [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 0}]
    set high [lmap point [lrange $sorted $half end] {lindex $point 0}]
    return [concat [sink_groups $low $limit] [sink_groups $high $limit]]
}

proc place_at_centre {inst iterms} {
    set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
}

if {[info exists leaf_span_limit]} {
    set limit [expr {round($leaf_span_limit * [$block getDbUnitsPerMicron])}]
    set leaf_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                lappend sinks $iterm
            }
        }
        if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} continue
        if {[lsearch -glob [lmap iterm $sinks {[$iterm getInst] getName}] clkbuf_*] >= 0} continue
        lappend leaf_nets [list $net $driver $sinks]
    }
    if {[llength $leaf_nets] == 0} {
        utl::error FLW 405 "no leaf net of the clock tree found"
    }
    set split 0
    set moved 0
    foreach entry $leaf_nets {
        lassign $entry net driver sinks
        set groups [sink_groups $sinks $limit]
        if {[llength $groups] == 1} {
            set box [$driver getBBox]
            set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
            set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
            set distance [expr {abs([tcl::mathop::+ {*}$xs] / [llength $xs] - [$box xMin]) +
                abs([tcl::mathop::+ {*}$ys] / [llength $ys] - [$box yMin])}]
            if {$distance > $limit / 2} {
                place_at_centre $driver $sinks
                utl::info FLW 406 "[$driver getName] moved [format %.1f [expr {$distance / [$block getDbUnitsPerMicron]}]] um to its [llength $sinks] sinks"
                incr moved
            }
            continue
        }
        set input [[$driver findITerm A] getNet]
        place_at_centre $driver [lindex $groups 0]
        foreach group [lrange $groups 1 end] {
            set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$split]
            set group_net [odb::dbNet_create $block clknet_split_$split]
            $group_net setSigType CLOCK
            [$buffer findITerm A] connect $input
            [$buffer findITerm Y] connect $group_net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $group_net
            }
            place_at_centre $buffer $group
            incr split
        }
        utl::info FLW 403 "[$net getName]: [llength $sinks] sinks in [llength $groups] groups"
    }
    utl::info FLW 404 "$split leaf buffers added for leaf nets wider than $leaf_span_limit um, $moved moved"
}

# each register file's clock pins get a buffer of their own beside the nearest leaf buffer, on the same net
# a register file's clock pin loads a net as much as about fifty flops (25 fF), and hung on the leaf nets
# themselves they left 110 clock pins at 104 ps of slew at the typical corner, against 60 ps
set macro_buffer [lindex $clock_buffers 1]
set macros {}
foreach iterm $macro_clocks {
    dict lappend macros [[$iterm getInst] getName] $iterm
}
set index 0
dict for {name iterms} $macros {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set nearest ""
    set nearest_distance 1e12
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} continue
        set box [$inst getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $inst
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 401 "no leaf buffer of the clock tree for $name"
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] clkbuf_macro_$index]
    $buffer setLocation [[$nearest getBBox] xMin] [[$nearest getBBox] yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    utl::info FLW 402 "$name on [$buffer getName], beside [$nearest getName], [format %.1f [expr {$nearest_distance / 1000.0}]] um away"
    incr index
}
global_connect

# port budgets now count from the built tree
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
unset_case_analysis [get_ports {scan_mode scan_enable}]
set_propagated_clock [all_clocks]

# setup and hold repair on placement parasitics, both corners
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup -corner slow
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing -setup -setup_margin 0 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -setup -corner slow
report_clock_min_period
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_connect
check_supplies {VDD VSS}

write_db $::env(OUTPUT)
