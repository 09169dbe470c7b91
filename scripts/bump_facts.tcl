set platform $::env(FLOW_HOME)/platforms/asap7
source flow/fxs_switch/settings.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc microns {box} {
    global dbu
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {$value / $dbu}]}
}

set facts [open $::env(OUTPUT) w]
puts $facts "die [microns [$block getDieArea]]"
puts $facts "ring $pll_ring"
puts $facts "landing $vdda_bump_length"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "core_pll"} {
        puts $facts "pll [microns [$inst getBBox]]"
    }
}

# straps on M8 and M9 and the supply pins, by net
foreach name {VDD VSS VDDA} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts stderr "FAIL no net $name in $::env(INPUT)"
        exit 1
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {$layer in {M8 M9}} {
                puts $facts "strap $name $layer [microns $shape]"
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $facts "pin $name [[$box getTechLayer] getName] [microns $box]"
            }
        }
    }
}
close $facts
