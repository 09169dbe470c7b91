source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partition sizes from their abstracts
set bank [[ord::get_db] findMaster ingress_bank]
set controller [[ord::get_db] findMaster egress_controller]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
set controller_width [expr {double([$controller getWidth]) / $dbu}]

# banks stacked on the west, the controller east of them, the crossbar, egress stage and PLL east of that
set height [expr {2 * $edge_margin + 2 * $lane_band + 4 * $bank_height + 3 * $bank_channel}]
# the outline is 3:2, and the east region takes what the partitions leave, at least east_region
set width [expr {max($edge_margin + $bank_width + $controller_channel + $controller_width + $east_region, $aspect * $height)}]
set row_height 0.27
set site_width 0.054
set width [expr {ceil($width / $site_width / 2) * $site_width * 2}]
set height [expr {ceil($height / $row_height) * $row_height}]
utl::info FLW 11 [format "die %.3f x %.3f um, aspect %.2f" $width $height [expr {$width / $height}]]

# a margin of two rows keeps the outer rails and their vias inside the die
set margin [expr {2 * $row_height}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

write_db $::env(OUTPUT)
