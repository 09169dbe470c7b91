source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# partitions and the PLL, found by master
set banks {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        ingress_bank { lappend banks [list [$inst getName] $inst] }
        egress_controller { set controller $inst }
        core_pll { set pll $inst }
    }
}
set banks [lsort -index 0 -dictionary $banks]
if {[llength $banks] != 4 || ![info exists controller] || ![info exists pll]} {
    utl::error FLW 211 "expected four banks, a controller and a PLL"
}

# 0.108 um keeps every copy on the site grid in x
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# a partition's signal pins stand on the M6 tracks of its own frame; its y is chosen, near the wanted one, so
# that they stand on the top's M6 tracks too, upright (R0) or mirrored about the x axis (MX)
set m6_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
set m6_tracks [$m6_grid getGridY]
set m6_origin [lindex $m6_tracks 0]
set m6_pitch [expr {[lindex $m6_tracks 1] - $m6_origin}]
proc pin_track_y {inst wanted orientation} {
    global dbu m6_origin m6_pitch
    set master [$inst getMaster]
    set pin_y ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M6"} continue
                set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
                break
            }
            if {$pin_y ne ""} break
        }
        if {$pin_y ne ""} break
    }
    if {$pin_y eq ""} {
        utl::error FLW 212 "[$master getName] has no signal pin on M6"
    }
    set offset [expr {$orientation eq "MX" ? [$master getHeight] - $pin_y : $pin_y}]
    set track [expr {$m6_origin + round((round($wanted * $dbu) + $offset - $m6_origin) / double($m6_pitch)) * $m6_pitch}]
    return [expr {double($track - $offset) / $dbu}]
}

# banks from north to south, the northern two upright, the southern two mirrored about the x axis
set bank_master [[lindex $banks 0 1] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set column_top [expr {($die_height + 4 * $bank_height + 3 * $bank_channel) / 2}]
set index 0
foreach entry $banks {
    set orientation [expr {$index < 2 ? "R0" : "MX"}]
    set y [pin_track_y [lindex $entry 1] [expr {$column_top - ($index + 1) * $bank_height - $index * $bank_channel}] $orientation]
    place_macro -macro_name [lindex $entry 0] -location [list [snap $edge_margin 0.108] $y] -orientation $orientation -exact
    incr index
}

# controller east of the bank column, centred on it
set controller_height [expr {double([[$controller getMaster] getHeight]) / $dbu}]
set controller_x [snap [expr {$edge_margin + $bank_width + $controller_channel}] 0.108]
place_macro -macro_name [$controller getName] -orientation R0 -exact \
    -location [list $controller_x [pin_track_y $controller [expr {($die_height - $controller_height) / 2}] R0]]

# PLL on the south edge, centred in the east region, with its ring inside the die
set controller_east [expr {$controller_x + double([[$controller getMaster] getWidth]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]
set pll_width [expr {double([[$pll getMaster] getWidth]) / $dbu}]
# 0.432 um is a multiple of the site width and of the 0.048 um M5 pitch, on which the PLL's pins stand
set pll_x [snap [expr {($controller_east + $die_width - $pll_width) / 2}] 0.432]
place_macro -macro_name [$pll getName] -location [list $pll_x [snap $pll_ring 2.16]] -orientation R0 -exact

foreach inst [concat [lmap entry $banks {lindex $entry 1}] $controller] {
    utl::info FLW 214 "[$inst getName] at [format %.3f [expr {double([lindex [$inst getLocation] 1]) / $dbu}]] um"
}

# keep-outs: the halo of each partition and the ring around the PLL
foreach inst [concat [lmap entry $banks {lindex $entry 1}] $controller] {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
set box [$pll getBBox]
set ring [expr {round($pll_ring * $dbu)}]
set pll_keepout [list [expr {[$box xMin] - $ring}] [expr {[$box yMin] - $ring}] [expr {[$box xMax] + $ring}] [expr {[$box yMax] + $ring}]]
odb::dbBlockage_create $block {*}$pll_keepout

# lane channels: the banks' lanes pass the controller north and south of it on the horizontal layers, which
# the controller closes, so no cell stands in the channels
set box [$controller getBBox]
set bank_box [[lindex $banks 0 1] getBBox]
set halo [expr {round($macro_halo * $dbu)}]
set north_channel [list [expr {[$box xMin] - $halo}] [expr {[$box yMax] + $halo}] [expr {[$box xMax] + $halo}] [$die yMax]]
set south_channel [list [expr {[$box xMin] - $halo}] [$die yMin] [expr {[$box xMax] + $halo}] [expr {[$box yMin] - $halo}]]
odb::dbBlockage_create $block {*}$north_channel
odb::dbBlockage_create $block {*}$south_channel
# the nets of a cell west of the controller and beside it would have to go round it, so the channels between the
# banks and the column between the banks and the controller hold none either
set west_channels [list [expr {[$bank_box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMin] - $halo}] [expr {[$box yMax] + $halo}]]
odb::dbBlockage_create $block {*}$west_channels
check_macros

# rows leave the partitions and their halo, the PLL ring and the lane channels, since the global placer
# places cells on any row, blockage or not
proc cut_rows_from {left bottom right top} {
    global block
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= $bottom || [$row_box yMin] >= $top} continue
        if {[$row_box xMax] <= $left || [$row_box xMin] >= $right} continue
        set site [$row getSite]
        set step [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set left_sites [expr {([$row_box xMin] < $left) ? ($left - [$row_box xMin]) / $step : 0}]
        set right_start [expr {[$row_box xMin] + (($right - [$row_box xMin] + $step - 1) / $step) * $step}]
        set right_sites [expr {([$row_box xMax] > $right_start) ? ([$row_box xMax] - $right_start) / $step : 0}]
        set origin_x [$row_box xMin]
        set origin_y [$row_box yMin]
        odb::dbRow_destroy $row
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left_sites $step
        }
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $right_start $origin_y $orient HORIZONTAL $right_sites $step
        }
    }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach keepout [list $pll_keepout $north_channel $south_channel $west_channels] {
    cut_rows_from {*}$keepout
}

write_db $::env(OUTPUT)
