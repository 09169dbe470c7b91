set ::clock_tree_built 1
source flow/load.tcl
source flow/$level/closure.tcl
source flow/$level/clock_procs.tcl
unset_case_analysis [get_ports {scan_mode scan_enable}]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# trunk latencies after balancing
dict for {name figures} [branch_targets] {
    lassign $figures latency target
    utl::info FLW 412 "$name at [format %.1f $latency] ps, target [format %.1f $target] ps"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup and hold repair on placement parasitics, both corners
estimate_parasitics -placement
detailed_placement -max_displacement $legalize_reach
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing -setup -setup_margin 0 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 40
detailed_placement -max_displacement $legalize_reach
check_placement -verbose
estimate_parasitics -placement
report_clock_min_period
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_connect
check_supplies {VDD VSS}

write_db $::env(OUTPUT)
