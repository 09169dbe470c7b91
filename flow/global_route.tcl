set ::clock_tree_built 1
source flow/load.tcl
source flow/$level/closure.tcl
unset_case_analysis [get_ports {scan_mode scan_enable}]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_wire_rc -clock -layer M5

# buffers at the ports that a level names, and the trimmed trees below them (flow/port_buffers.tcl)
if {[info exists port_buffers]} {
    source flow/port_buffers.tcl
    set port_nets [lmap port $port_buffers {[[ord::get_db_block] findBTerm $port] getNet}]
    foreach net $port_nets {
        $net setDoNotTouch 0
    }
    buffer_ports_named $port_buffers $port_buffer
    foreach port $port_trees {
        trim_port_tree $port
    }
    # each port net now joins its port to its buffer alone
    foreach net $port_nets {
        $net setDoNotTouch 1
    }
    detailed_placement
}

# routing
pin_access
# the lower layers are derated most, so that the router takes longer nets up to M4 and above and the detailed
# router has room around the pins
dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# over a macro M5 carries the grid's vias to the macro's M4 rails, and the detailed router found no path
# across a register file there, so M5 over every macro is closed to global routes
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] -layer M5 -adjustment 1.0
}
global_route -congestion_iterations 100 -congestion_report_file $::env(OUTPUT).congestion.rpt -verbose

# repair on global routing parasitics
estimate_parasitics -global_routing
# the port budgets count from the register nearest the mean clock arrival, which the constraints pick when read,
# so they are read again on these parasitics
if {[info exists port_reference_on_routes] && $port_reference_on_routes} {
    read_constraints constraints/$level.func.sdc
    unset_case_analysis [get_ports {scan_mode scan_enable}]
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
}
# margins, since the routed bank kept four slews of 0.353 ns against 0.32 ns from this repair
repair_design -slew_margin 15 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUTPUT).congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUTPUT).congestion_timing.rpt

# antennas
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
global_connect
check_supplies {VDD VSS}

write_db $::env(OUTPUT)
