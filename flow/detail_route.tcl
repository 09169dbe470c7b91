set ::clock_tree_built 1
source flow/load.tcl
source flow/$level/closure.tcl
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
if {![grt::have_routes]} {
    utl::error FLW 501 "$::env(INPUT) holds no global routes"
}

# each pass writes its violations, so that a slow route can be read while it runs
detailed_route -output_drc $::env(OUTPUT).drc.rpt -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1

# antenna repair costs another routing pass, so it runs only where the router left a violation
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
    repair_antennas -ratio_margin 10
    detailed_route -output_drc $::env(OUTPUT).drc.rpt -droute_end_iter 64 -verbose 1
    incr rounds
}
check_antennas -report_file $::env(OUTPUT).antenna.rpt

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies {VDD VSS}

write_db $::env(OUTPUT)
