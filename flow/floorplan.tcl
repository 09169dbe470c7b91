source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area, every flop counted as its scan twin
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(DFFHQNx[123])(_ASAP7_75t_\w+)$} [$master getName] -> base suffix]} {
        set master [[ord::get_db] findMaster [dict get $scan_twin $base]$suffix]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# core from the utilization target at a fixed height
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite asap7sc7p5t] ne "NULL"} {
        set site [$lib findSite asap7sc7p5t]
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set height [expr {round($core_height / $row_height) * $row_height}]
set width [expr {ceil(($cell_area + $macro_area) / $utilization / $height / $site_width) * $site_width}]
utl::info FLW 1 [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um at %.1f%%" \
    $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / $width / $height}]]
# a margin of two rows keeps the outer rails and their vias inside the die
set margin [expr {2 * $row_height}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $platform/openRoad/make_tracks.tcl

write_db $::env(OUTPUT)
