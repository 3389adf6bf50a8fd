name,figure,value
olot_tm,bench_class_share_ratio,2.022
olot_tm,bench_cycles,29022
olot_tm,bench_egress_cycles_per_segment,2.122
olot_tm,bench_egress_one_carrier_cycles_per_segment,3.015
olot_tm,bench_flow_share_ratio,2.936
olot_tm,bench_ingress_cycles_per_segment,2.141
olot_tm,bench_line_rate_backlog_egress_cycles_per_segment,4.08
olot_tm,bench_line_rate_backlog_ingress_cycles_per_segment,3.908
olot_tm,bench_line_rate_backlog_longest_egress_gap,117
olot_tm,bench_line_rate_idle_cycles_per_beat,1
olot_tm,bench_one_carrier_share_ratio,1.994
olot_tm,bench_shaped_class_share_of_rate,0.998
olot_tm,bench_small_packets_egress_cycles_per_segment,3.894
olot_tm,bench_small_packets_ingress_cycles_per_segment,3.256
olot_tm,bench_workload_window_end_ns,239485
olot_tm,bench_workload_window_start_ns,30780.8
olot_tm,cell_area_um2,1.13637e+06
olot_tm,core_area_um2,1.03099e+07
olot_tm,die_area_um2,1.04357e+07
olot_tm,excepted_endpoints,6856
olot_tm,exceptions,12
olot_tm,hold_slack_ns,0.090645
olot_tm,max_delays_ns,68.695
olot_tm,period_ns,8.695
olot_tm,power_mw,143.646
olot_tm,setup_slack_ns,0.196251
olot_tm,synth_cells,40383
olot_tm,timed_endpoints,58820
olot_tm,wire_length_um,6.85547e+06
qm_slice,bench_class_share_ratio,2.022
qm_slice,bench_cycles,29022
qm_slice,bench_egress_cycles_per_segment,2.122
qm_slice,bench_egress_one_carrier_cycles_per_segment,3.015
qm_slice,bench_flow_share_ratio,2.936
qm_slice,bench_ingress_cycles_per_segment,2.141
qm_slice,bench_line_rate_backlog_egress_cycles_per_segment,4.08
qm_slice,bench_line_rate_backlog_ingress_cycles_per_segment,3.908
qm_slice,bench_line_rate_backlog_longest_egress_gap,117
qm_slice,bench_line_rate_idle_cycles_per_beat,1
qm_slice,bench_one_carrier_share_ratio,1.994
qm_slice,bench_shaped_class_share_of_rate,0.998
qm_slice,bench_small_packets_egress_cycles_per_segment,3.894
qm_slice,bench_small_packets_ingress_cycles_per_segment,3.256
qm_slice,bench_workload_window_end_ns,239485
qm_slice,bench_workload_window_start_ns,30780.8
qm_slice,cell_area_um2,336236
qm_slice,core_area_um2,1.50977e+06
qm_slice,die_area_um2,1.54747e+06
qm_slice,excepted_endpoints,0
qm_slice,exceptions,4
qm_slice,hold_slack_ns,0.091553
qm_slice,period_ns,8.695
qm_slice,power_mw,23.3535
qm_slice,setup_slack_ns,0.148136
qm_slice,synth_cells,11053
qm_slice,timed_endpoints,15524
qm_slice,wire_length_um,1.23996e+06
