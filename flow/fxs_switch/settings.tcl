# views
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set macro_lefs [list views/core_pll.lef $build/ingress_bank/ingress_bank.lef $build/egress_controller/egress_controller.lef]
# the register files inside the banks are read too, so that the constraints' derate on them resolves
set typical_libs [list $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeregfile_64x64.lib]
# floorplan and placement take the partitions' timing on global routes, the later stages their routed timing
set partition_view [expr {[info exists ::env(VIEW_SET)] && $::env(VIEW_SET) eq "early" ? "_early" : ""}]
set macro_libs [dict create \
    slow [list views/core_pll_ss.lib $build/ingress_bank/ingress_bank${partition_view}_slow.lib \
        $build/egress_controller/egress_controller${partition_view}_slow.lib {*}$typical_libs] \
    fast [list views/core_pll_ff.lib $build/ingress_bank/ingress_bank${partition_view}_fast.lib \
        $build/egress_controller/egress_controller${partition_view}_fast.lib {*}$typical_libs]]

# floorplan margins, channels and the east region
set edge_margin 8.0
set bank_channel 8.0
# the lanes of banks 1 and 2 leave their banks beside the controller and climb this column to the lane
# channels, so it is as wide as the requirements' 12 um allows once the controller's x is snapped to the site
# grid (12.0 came out at 12.042 um)
set controller_channel 11.9
set east_region 160.0
set aspect 1.5
# height added north and south of the bank column for the lane channels beside the controller
set lane_band 20.0

# macros
set macro_halo 2.0
set macro_orientations {u_bank0 R0 u_bank1 R0 u_bank2 MX u_bank3 MX u_controller R0 core_pll R0}
set pll_ring 10.0

# routing
set top_routing_layer M7

# power
set strap_pitch 5.4
set vdda_bump_length 8.0

# pin layers, horizontal on the west and east edges and vertical on the north and south
set pin_layer M6
set vertical_pin_layer M7

# placement
set place_density 0.56
# the lane channels have no rows, and placement and repair leave cells in them up to 55 um from the nearest site,
# beyond the legalizer's default reach
set legalize_reach {80 40}

# scan
set sync_first_stage {*stage?0?.sync_q*}

# partitions are placed so that their signal pins stand on the top's tracks, and not on the site grid
set ::pin_aligned_masters {ingress_bank egress_controller}
