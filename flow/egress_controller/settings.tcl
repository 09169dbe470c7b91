# views
set macro_lefs {}
set macro_libs [dict create slow {} typical {} fast {}]

# floorplan
set utilization 0.58
# a tall outline keeps the top at 3:2, since the controller grew with the reads ahead
set core_height 169.56

# macros
set macro_halo 2.0
set macro_orientations {}

# routing
set top_routing_layer M6

# power
set strap_pitch 5.4

# pins, from south to north in fractions of the edge
set pin_layer M6
# each bank's read and status bits face that bank's own pins at the top, banks 3 to 0 from south to north, and
# the calendar, which every bank takes, stands between banks 2 and 1
set pin_groups {
    {west 0.01 0.11 {read_* status_*} {3 4}}
    {west 0.33 0.47 {read_* status_*} {2 4}}
    {west 0.48 0.52 {calendar_*}}
    {west 0.53 0.67 {read_* status_*} {1 4}}
    {west 0.88 0.98 {read_* status_*} {0 4}}
    {east 0.40 0.98 {crossbar_* packet_* output_*}}
    {east 0.02 0.38 {clk reset_n scan_* cfg_*}}
}

# placement
set place_density 0.66

# scan
set sync_first_stage {*stage?0?.sync_q*}
