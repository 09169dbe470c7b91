source flow/load.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "core_pll"} {
        set pll $inst
    }
}

# supply nets, VDDA for the PLL alone
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern [string map {. \\.} [$pll getName]] -pin_pattern {^VDDA$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# while the core grid is built, the PLL and its ring are closed to it on M5 to M9, and the partitions on
# M1 to M5; on M6, which carries their supply pins, only a frame of the halo's width around each is closed
set box [$pll getBBox]
set ring [expr {round($pll_ring * $dbu)}]
set ring_box [list [expr {[$box xMin] - $ring}] [expr {[$box yMin] - $ring}] [expr {[$box xMax] + $ring}] [expr {[$box yMax] + $ring}]]
set obstructions {}
foreach layer {M5 M6 M7 M8 M9} {
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$ring_box]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {ingress_bank egress_controller}} continue
    set partition [$inst getBBox]
    foreach layer {M1 M2 M3 M4 M5} {
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
            [$partition xMin] [$partition yMin] [$partition xMax] [$partition yMax]]
    }
    set halo [expr {round($macro_halo * $dbu)}]
    lassign [list [$partition xMin] [$partition yMin] [$partition xMax] [$partition yMax]] left bottom right top
    foreach frame [list [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] $bottom] \
                       [list [expr {$left - $halo}] $top [expr {$right + $halo}] [expr {$top + $halo}]] \
                       [list [expr {$left - $halo}] $bottom $left $top] \
                       [list $right $bottom [expr {$right + $halo}] $top]] {
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer M6] {*}$frame]
    }
}

# rails and straps of the top's own rows, M7 to M9 over everything, the M9 straps as supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.8 -offset 3.2
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.8 -offset 3.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# closer V6 cuts break the deck's via spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# closer V8 cuts break the deck's via spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the partitions' M6 supply pins take the M7 straps that cross them
define_pdn_grid -name partitions -macro -cells {ingress_bank egress_controller} -voltage_domains CORE -halo {0 0 0 0}
# closer V6 cuts break the deck's via spacing
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}

# vias of the core grid, reused where the PLL's straps meet its pins
proc core_via {bottom top} {
    foreach swire [[[ord::get_db_block] findNet VSS] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] && [[[$shape getBlockVia] getBottomLayer] getName] eq $bottom && [[[$shape getBlockVia] getTopLayer] getName] eq $top} {
                return [$shape getBlockVia]
            }
        }
    }
    utl::error FLW 221 "no $bottom to $top via in the core grid"
}
set via_m7_m8 [core_via M7 M8]
set via_m8_m9 [core_via M8 M9]

# PLL pin bars by net
set bars {}
foreach iterm [$pll getITerms] {
    set net [[$iterm getMTerm] getName]
    if {$net ni {VDDA VSS}} continue
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer shape
        dict lappend bars $net [list [$shape xMin] [$shape xMax]]
    }
}

# M8 straps over the PLL in line with the cut core straps. The VSS ones bridge the ring to the core straps on
# both sides, and the VDDA ones stay over the PLL.
set vdda [$block findNet VDDA]
set vss [$block findNet VSS]
set vdda_wire [odb::dbSWire_create $vdda ROUTED]
set vss_wire [odb::dbSWire_create $vss ROUTED]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set overlap [expr {round(2.0 * $dbu)}]
set rows {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [$shape getTechLayer] eq $m8 && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                dict set rows [$shape yMin] [list $net [$shape yMax]]
            }
        }
    }
}
set vdda_rows {}
dict for {low row} $rows {
    lassign $row net high
    set middle [expr {($low + $high) / 2}]
    if {$net eq "VSS"} {
        set west [lindex $ring_box 0]
        set east [lindex $ring_box 2]
        set nearest_west ""
        set nearest_east ""
        foreach swire [$vss getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [$shape getTechLayer] ne $m8 || [$shape yMin] != $low} continue
                if {[$shape xMax] <= $west && ($nearest_west eq "" || [$shape xMax] > $nearest_west)} {
                    set nearest_west [$shape xMax]
                }
                if {[$shape xMin] >= $east && ($nearest_east eq "" || [$shape xMin] < $nearest_east)} {
                    set nearest_east [$shape xMin]
                }
            }
        }
        set west [expr {($nearest_west eq "" ? $west : $nearest_west) - $overlap}]
        set east [expr {($nearest_east eq "" ? $east : $nearest_east) + $overlap}]
        odb::dbSBox_create $vss_wire $m8 $west $low $east $high STRIPE
        set wire $vss_wire
        set pins VSS
    } else {
        odb::dbSBox_create $vdda_wire $m8 [$box xMin] $low [$box xMax] $high STRIPE
        lappend vdda_rows $middle
        set wire $vdda_wire
        set pins VDDA
    }
    foreach bar [dict get $bars $pins] {
        odb::dbSBox_create $wire $via_m7_m8 [expr {([lindex $bar 0] + [lindex $bar 1]) / 2}] $middle STRIPE
    }
}
if {[llength $vdda_rows] == 0 || [dict size $rows] == [llength $vdda_rows]} {
    utl::error FLW 222 "no M8 rows of both nets cross the PLL"
}

# one M9 strap over the VDDA bars, the feed from VDDA's own bumps beside the PLL, its supply pin
set left [tcl::mathfunc::min {*}[lmap bar [dict get $bars VDDA] {lindex $bar 0}]]
set right [tcl::mathfunc::max {*}[lmap bar [dict get $bars VDDA] {lindex $bar 1}]]
set centre [expr {($left + $right) / 2}]
set width [expr {round(1.6 * $dbu)}]
odb::dbSBox_create $vdda_wire $m9 [expr {$centre - $width / 2}] [$box yMin] [expr {$centre + $width / 2}] [$box yMax] STRIPE
foreach y $vdda_rows {
    odb::dbSBox_create $vdda_wire $via_m8_m9 $centre $y STRIPE
}
# the two VDDA bumps land on the strap's ends, each a pin of its own
set pin [odb::dbBTerm_create $vdda VDDA]
$pin setSigType POWER
$pin setIoType INOUT
set landing [expr {round($vdda_bump_length * $dbu)}]
foreach {bottom top} [list [$box yMin] [expr {[$box yMin] + $landing}] [expr {[$box yMax] - $landing}] [$box yMax]] {
    set bpin [odb::dbBPin_create $pin]
    odb::dbBox_create $bpin $m9 [expr {$centre - $width / 2}] $bottom [expr {$centre + $width / 2}] $top
    $bpin setPlacementStatus FIRM
}
$vdda setSpecial
check_supplies {VDD VSS VDDA} 1

write_db $::env(OUTPUT)
