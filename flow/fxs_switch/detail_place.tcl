source flow/load.tcl
set block [ord::get_db_block]
# the test controls are left free here, so that their nets are repaired and the shift paths are timed
unset_case_analysis [get_ports {scan_mode scan_enable}]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# electrical and setup repair on placement parasitics
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -max_passes 10
global_connect
detailed_placement -max_displacement $legalize_reach
optimize_mirroring
detailed_placement -max_displacement $legalize_reach
check_placement -verbose
check_macros
check_supplies {VDD VSS}

write_db $::env(OUTPUT)
