source flow/load.tcl
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# abstract of the placed partition, its pins and blocked layers
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT).lef

# a driving cell on the clock port would be counted into every arc of the model
set_drive 0 [get_ports clk]

# a clock tree built in this session only, so that the model carries a tree's insertion delay rather than
# that of one unbuffered net; the partition's own tree is built by its clock stage
clock_tree_synthesis -sink_clustering_enable
set_propagated_clock [all_clocks]

# timing model of the one loaded corner on placement parasitics, an estimate until the partition is routed
estimate_parasitics -placement
write_timing_model -library_name ${level}_$::env(CORNERS) -cell_name $level $::env(OUTPUT)_$::env(CORNERS).lib
