source flow/load.tcl
set output $::env(OUTPUT)
file mkdir $output

# placement parasitics, the estimate that stands in until sign-off extracts the routed level
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
# clock nets get parasitics only while the clocks are propagated
set_propagated_clock [all_clocks]
# a built tree is estimated on M5, as the clock tree stage estimates it
if {$::env(CLOCK_TREE)} {
    set_wire_rc -clock -layer M5
}
estimate_parasitics -placement -spef_file $output/estimate.spef
foreach corner {slow fast} {
    if {![file exists $output/estimate_$corner.spef]} {
        error "estimate_parasitics wrote no $output/estimate_$corner.spef"
    }
    file rename -force $output/estimate_$corner.spef $output/$corner.spef
}

write_verilog $output/netlist.v
set source [open $output/source w]
puts $source "database $::env(INPUT)"
puts $source "clock_tree $::env(CLOCK_TREE)"
close $source
