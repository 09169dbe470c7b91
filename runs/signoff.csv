name,figure,value
ingress_bank,bench_cycles,7066
ingress_bank,bench_line_rate_blocks,20
ingress_bank,bench_merge_slots,80
ingress_bank,bench_sustained_from_ns,3617
ingress_bank,bench_sustained_slots,80
ingress_bank,bench_sustained_to_ns,4385
ingress_bank,cell_area_um2,7008.43
ingress_bank,core_area_um2,14875.1
ingress_bank,die_area_um2,15194.2
ingress_bank,excepted_endpoints,12
ingress_bank,exceptions,6
ingress_bank,hold_slack_ns,-0.002312
ingress_bank,period_ns,0.914286
ingress_bank,power_mw,59.3779
ingress_bank,setup_slack_ns,0.006155
ingress_bank,synth_cells,41907
ingress_bank,timed_endpoints,34546
ingress_bank,wire_length_um,351815
