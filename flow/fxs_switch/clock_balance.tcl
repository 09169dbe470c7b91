set ::clock_tree_built 1
source flow/load.tcl
source flow/$level/closure.tcl
source flow/$level/clock_procs.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
unset_case_analysis [get_ports {scan_mode scan_enable}]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "core_pll"} {
        set pll_out [$inst findITerm clk_out]
    }
}

# balancing
# the top's root is delayed until no branch is late, then every branch gets its difference, as delay buffers
# in front of the branch's first buffer; the next stage reports the latencies that result
set targets [branch_targets]
set late 0.0
dict for {name figures} $targets {
    lassign $figures latency target
    utl::info FLW 411 "$name at [format %.1f $latency] ps, target [format %.1f $target] ps"
    if {$name ne "top"} {
        set late [expr {max($late, $latency - $target)}]
    }
}
set added 0
dict for {name figures} $targets {
    lassign $figures latency target
    set delay [expr {$name eq "top" ? $late : $target + $late - $latency}]
    set count [expr {int(round($delay / $trunk_delay_step))}]
    set head [$block findNet trunk_[string map {/ _ [ _ ] _} $name]_0]
    for {set index 0} {$index < $count} {incr index} {
        foreach iterm [$head getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        incr added
        set before [add_net trunk_delay_$added]
        set input [$driver findITerm A]
        set source [$input getNet]
        $input disconnect
        $input connect $before
        add_buffer $trunk_delay_buffer trunk_delay_buffer_$added {*}[sink_location $pll_out] $source $before
    }
    utl::info FLW 415 "$name: $count delay buffers for [format %.1f $delay] ps"
}
global_connect
detailed_placement -max_displacement $legalize_reach
check_placement -verbose
check_supplies {VDD VSS}

write_db $::env(OUTPUT)
