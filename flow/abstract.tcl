set ::clock_tree_built 1
source flow/load.tcl
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# a driving cell on the clock port would be counted into every arc of the model
set_drive 0 [get_ports clk]

if {$::env(VIEW_SET) eq "early"} {
    # abstract of the globally routed partition, its pins and blocked layers, and a timing model on global-route
    # parasitics for the top's placement
    write_abstract_lef -bloat_occupied_layers $::env(OUTPUT).lef
    source flow/$level/closure.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -global_routing
    write_timing_model -library_name ${level}_early_$::env(CORNERS) -cell_name $level \
        $::env(OUTPUT)_early_$::env(CORNERS).lib
    if {$::env(CORNERS) eq "slow"} {
        set latency [open $::env(OUTPUT)_early.latency w]
        puts $latency [format %.1f [mean_clock_arrival core_clk slow]]
        close $latency
    }
} else {
    # timing model of the one loaded corner on the final stage's extraction; the constraints are read again once
    # the parasitics are in, since their port reference is chosen when they are read
    read_spef $::env(SPEF)
    read_constraints constraints/$level.func.sdc
    set_propagated_clock [all_clocks]
    set_drive 0 [get_ports clk]
    read_spef $::env(SPEF)
    write_timing_model -library_name ${level}_$::env(CORNERS) -cell_name $level $::env(OUTPUT)_$::env(CORNERS).lib
    # registers' mean latency at the slow corner, which the top's trunk is balanced against
    if {$::env(CORNERS) eq "slow"} {
        set latency [open $::env(LATENCY) w]
        puts $latency [format %.1f [mean_clock_arrival core_clk slow]]
        close $latency
    }
}
