# clock tree of the top's registers
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set hold_margin 5

# trunk to the partitions and the forwarded clock ports, in um and ps
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_step 60.0
set trunk_delay_buffer BUFx4_ASAP7_75t_L
set trunk_delay_step 25.0
set trunk_tolerance 8.0
set partition_latency {}
foreach partition {ingress_bank egress_controller} {
    set file [open [expr {$partition_view eq "_early" ? "$build/$partition/${partition}_early.latency" : "$build/$partition/6_final.latency"}]]
    dict set partition_latency $partition [string trim [read $file]]
    close $file
}

# last repair on the routed database, in ps
set eco_setup_margin 2
set eco_hold_margin 5

# routing
# the detailed route at 0.5, 0.4 and 0.2 on M2 to M4 left 33,428 violations after its first pass, two thirds of
# them end-of-line and spacing errors on M2 to M4, as the bank's had at those settings
# M5 to M7 at 0.05, since the global route of fxs_switch.19 did not converge with 0.15
set routing_adjustments {M2 0.65 M3 0.5 M4 0.3 M5 0.05 M6 0.05 M7 0.05}
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
