name,figure,value
egress_controller,bench_cycles,90881
egress_controller,bench_line_rate_blocks,20
egress_controller,bench_merge_slots,80
egress_controller,bench_sustained_from_ns,9902
egress_controller,bench_sustained_slots,80
egress_controller,bench_sustained_to_ns,10158
egress_controller,bench_workload_slots,80
egress_controller,cell_area_um2,10335
egress_controller,core_area_um2,16984.8
egress_controller,die_area_um2,17277.3
egress_controller,excepted_endpoints,14
egress_controller,exceptions,6
egress_controller,hold_slack_ns,0.007102
egress_controller,period_ns,0.914286
egress_controller,power_mw,17.97
egress_controller,setup_slack_ns,0.006071
egress_controller,synth_cells,76539
egress_controller,timed_endpoints,36922
egress_controller,wire_length_um,406520
ingress_bank,bench_cycles,90881
ingress_bank,bench_line_rate_blocks,20
ingress_bank,bench_merge_slots,80
ingress_bank,bench_sustained_from_ns,9902
ingress_bank,bench_sustained_slots,80
ingress_bank,bench_sustained_to_ns,10158
ingress_bank,bench_workload_slots,80
ingress_bank,cell_area_um2,6894.34
ingress_bank,core_area_um2,14875.1
ingress_bank,die_area_um2,15194.2
ingress_bank,excepted_endpoints,12
ingress_bank,exceptions,6
ingress_bank,hold_slack_ns,0.005198
ingress_bank,period_ns,0.914286
ingress_bank,power_mw,58.892
ingress_bank,setup_slack_ns,0.006236
ingress_bank,synth_cells,41907
ingress_bank,timed_endpoints,34546
ingress_bank,wire_length_um,365438
