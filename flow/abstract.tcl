set ::clock_tree_built 1
source flow/load.tcl
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# abstract of the routed partition, its pins and blocked layers
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT).lef

# a driving cell on the clock port would be counted into every arc of the model
set_drive 0 [get_ports clk]

# timing model of the one loaded corner on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name ${level}_$::env(CORNERS) -cell_name $level $::env(OUTPUT)_$::env(CORNERS).lib
