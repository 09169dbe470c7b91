source flow/load.tcl

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

source flow/scan_stitch.tcl
check_unconstrained

write_db $::env(OUTPUT)
