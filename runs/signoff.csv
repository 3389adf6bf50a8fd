name,figure,value
qm_slice,bench_class_share_ratio,2.059
qm_slice,bench_cycles,29022
qm_slice,bench_egress_cycles_per_segment,2.122
qm_slice,bench_egress_one_carrier_cycles_per_segment,2.975
qm_slice,bench_flow_share_ratio,2.879
qm_slice,bench_ingress_cycles_per_segment,2.141
qm_slice,bench_line_rate_backlog_egress_cycles_per_segment,4.08
qm_slice,bench_line_rate_backlog_ingress_cycles_per_segment,3.908
qm_slice,bench_line_rate_backlog_longest_egress_gap,117
qm_slice,bench_line_rate_idle_cycles_per_beat,1
qm_slice,bench_one_carrier_share_ratio,2.05
qm_slice,bench_shaped_class_share_of_rate,0.998
qm_slice,bench_small_packets_egress_cycles_per_segment,3.934
qm_slice,bench_small_packets_ingress_cycles_per_segment,3.286
qm_slice,bench_workload_window_end_ns,239485
qm_slice,bench_workload_window_start_ns,30780.8
qm_slice,cell_area_um2,336932
qm_slice,core_area_um2,1.50983e+06
qm_slice,die_area_um2,1.54801e+06
qm_slice,excepted_endpoints,0
qm_slice,exceptions,4
qm_slice,hold_slack_ns,0.11948
qm_slice,period_ns,8.695
qm_slice,power_mw,23.2491
qm_slice,setup_slack_ns,0.299235
qm_slice,synth_cells,11044
qm_slice,timed_endpoints,15508
qm_slice,wire_length_um,1.39843e+06
