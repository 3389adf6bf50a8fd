name,figure,value
olot_tm,bench_class_share_ratio,1.972
olot_tm,bench_cycles,28851
olot_tm,bench_egress_cycles_per_segment,2.187
olot_tm,bench_egress_one_carrier_cycles_per_segment,2.863
olot_tm,bench_flow_share_ratio,3.007
olot_tm,bench_ingress_cycles_per_segment,2.219
olot_tm,bench_line_rate_backlog_egress_cycles_per_segment,4.055
olot_tm,bench_line_rate_backlog_ingress_cycles_per_segment,3.951
olot_tm,bench_line_rate_backlog_longest_egress_gap,129
olot_tm,bench_line_rate_contended_egress_cycles_per_segment,4
olot_tm,bench_line_rate_contended_ingress_cycles_per_segment,4
olot_tm,bench_line_rate_idle_cycles_per_beat,1
olot_tm,bench_one_carrier_share_ratio,2.053
olot_tm,bench_packet_rate_egress_cycles_per_segment,3.186
olot_tm,bench_packet_rate_ingress_cycles_per_segment,2.669
olot_tm,bench_shaped_class_share_of_rate,0.998
olot_tm,bench_small_quantum_egress_cycles_per_segment,6.719
olot_tm,bench_small_quantum_ingress_cycles_per_segment,4.843
olot_tm,bench_workload_window_end_ns,239485
olot_tm,bench_workload_window_start_ns,30780.8
olot_tm,cell_area_um2,1.15541e+06
olot_tm,core_area_um2,1.03304e+07
olot_tm,die_area_um2,1.04564e+07
olot_tm,excepted_endpoints,300
olot_tm,exceptions,12
olot_tm,hold_slack_ns,0.095963
olot_tm,max_delays_ns,68.695
olot_tm,period_ns,8.695
olot_tm,power_mw,192.718
olot_tm,setup_slack_ns,0.180318
olot_tm,synth_cells,40995
olot_tm,timed_endpoints,59310
olot_tm,wire_length_um,7.16847e+06
qm_slice,bench_workload_window_end_ns,85599.1
qm_slice,bench_workload_window_start_ns,16031.1
qm_slice,cell_area_um2,338063
qm_slice,core_area_um2,1.50977e+06
qm_slice,die_area_um2,1.54747e+06
qm_slice,excepted_endpoints,0
qm_slice,exceptions,4
qm_slice,hold_slack_ns,0.105432
qm_slice,period_ns,8.695
qm_slice,power_mw,35.5715
qm_slice,setup_slack_ns,0.424522
qm_slice,synth_cells,11053
qm_slice,timed_endpoints,15524
qm_slice,wire_length_um,1.25551e+06
