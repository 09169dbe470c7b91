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
detailed_placement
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
# each branch starts at the PLL output and runs north, then east or west, with a buffer every trunk_step
lassign [$pll_out getAvgXY] found pll_x pll_y
set step [expr {round($trunk_step * $dbu)}]
foreach sink $trunk_sinks {
    lassign $sink name term
    lassign [sink_location $term] sink_x sink_y
    set points {}
    set length [expr {abs($sink_y - $pll_y) + abs($sink_x - $pll_x)}]
    set count [expr {max(1, int(ceil(double($length) / $step)))}]
    for {set index 0} {$index < $count} {incr index} {
        set travelled [expr {$index * $length / $count}]
        if {$travelled <= abs($sink_y - $pll_y)} {
            lappend points [list $pll_x [expr {$pll_y + ($sink_y > $pll_y ? 1 : -1) * $travelled}]]
        } else {
            set across [expr {$travelled - abs($sink_y - $pll_y)}]
            lappend points [list [expr {$pll_x + ($sink_x > $pll_x ? 1 : -1) * $across}] $sink_y]
        }
    }
    set label [string map {/ _ [ _ ] _} $name]
    set input [add_net trunk_${label}_0]
    set head_net $input
    set index 0
    foreach point $points {
        set output [expr {$index == $count - 1 ? [dict get $sink_nets $name] : [add_net trunk_${label}_[expr {$index + 1}]]}]
        add_buffer $trunk_buffer trunk_${label}_buffer_$index {*}$point $input $output
        set input $output
        incr index
    }
    dict set branch_heads $name $head_net
    utl::info FLW 410 "trunk to $name: $count buffers over [format %.1f [expr {double($length) / $dbu}]] um"
}

dict for {name head} $branch_heads {
    if {$name eq "top"} continue
    set label [string map {/ _ [ _ ] _} $name]
    add_buffer $trunk_buffer trunk_${label}_root {*}[sink_location $pll_out] $root $head
}
global_connect
detailed_placement
check_supplies {VDD VSS}

write_db $::env(OUTPUT)
