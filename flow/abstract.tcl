source flow/load.tcl
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# abstract of the placed partition, its pins and blocked layers
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT).lef

# a driving cell on the clock port would be counted into every arc of the model
set_drive 0 [get_ports clk]

# timing model of the one loaded corner on placement parasitics, an estimate until the partition is routed
estimate_parasitics -placement
write_timing_model -library_name ${level}_$::env(CORNERS) -cell_name $level $::env(OUTPUT)_$::env(CORNERS).lib
