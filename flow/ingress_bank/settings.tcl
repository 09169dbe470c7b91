# views
set macro_lefs [list $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeregfile_64x64.lef]
set typical_libs [list $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeregfile_64x64.lib]
set macro_libs [dict create slow $typical_libs typical $typical_libs fast $typical_libs]

# floorplan
set utilization 0.52
set core_height 64.8

# macros
set macro_channel 10.0
set macro_halo 2.0
set macro_orientations {fakeregfile_* R0}

# routing
set top_routing_layer M6

# power
set strap_pitch 5.4

# pins, from south to north in fractions of the edge
set pin_layer M6
set pin_groups {
    {west 0.05 0.95 {in_*}}
    {east 0.72 0.98 {lane_*}}
    {east 0.36 0.70 {clk reset_n scan_* cfg_*}}
    {east 0.02 0.34 {read_* status_* calendar_*}}
}

# placement
set place_density 0.62

# scan
set sync_first_stage {*stage?0?.sync_q*}
