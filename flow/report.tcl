source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
estimate_parasitics -placement
set report [open $::env(OUTPUT) w]

# figures
set core [$block getCoreArea]
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set log [open $::env(GLOBAL_PLACE_LOG)]
set overflow ""
set congestion ""
foreach line [split [read $log] \n] {
    regexp {^\s+\d+ \|\s+([0-9.]+) \|} $line -> overflow
    regexp {Routability final weighted congestion: ([0-9.]+)} $line -> congestion
}
close $log
if {$overflow eq "" || $congestion eq ""} {
    utl::error FLW 601 "no final overflow or congestion in $::env(GLOBAL_PLACE_LOG)"
}
puts $report "stage placed"
puts $report "setup_wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $report "setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
puts $report "hold_wns_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
puts $report "overflow $overflow"
puts $report "congestion $congestion"
puts $report "cells $cells"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "core_area_um2 [format %.1f [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]"
puts $report "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
puts $report "utilization_pct [format %.1f [expr {100.0 * $cell_area * $dbu * $dbu / [$core dx] / [$core dy]}]]"

# worst setup paths with their logic depth
puts $report "\nworst setup paths, slow corner, ideal clocks"
puts $report [format "%-9s %-6s %-6s %-50s %s" slack_ps depth cells startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -corner slow] {
    set depth 0
    set buffers 0
    set points [[$path_end path] pins]
    set start [get_full_name [lindex $points end]]
    set launch 0
    foreach point $points {
        if {[get_property $point is_register_clock]} {
            set start [get_full_name $point]
            set launch 1
        }
        if {[$point is_top_level_port] || [get_property $point direction] ne "output"} continue
        if {[regexp {^(BUF|INV|HB)} [[[$point instance] cell] name]]} {
            incr buffers
        } else {
            incr depth
        }
    }
    puts $report [format "%-9.1f %-6d %-6d %-50s %s" [expr {[$path_end slack] * 1e12}] [expr {$depth - $launch}] [expr {$depth + $buffers - $launch}] \
        $start [get_full_name [$path_end pin]]]
}
close $report

report_checks -path_delay max -corner slow -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 1 > $::env(OUTPUT).setup
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1 > $::env(OUTPUT).hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUTPUT).electrical
write_def $::env(OUTPUT).def
