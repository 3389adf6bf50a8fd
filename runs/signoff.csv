name,figure,value
qm_slice,bench_cycles,28999
qm_slice,bench_egress_cycles_per_segment,2.152
qm_slice,bench_ingress_cycles_per_segment,2.157
qm_slice,bench_workload_window_end_ns,239485
qm_slice,bench_workload_window_start_ns,30780.8
qm_slice,cell_area_um2,338919
qm_slice,core_area_um2,1.51033e+06
qm_slice,die_area_um2,1.54852e+06
qm_slice,excepted_endpoints,0
qm_slice,exceptions,4
qm_slice,hold_slack_ns,0.119225
qm_slice,period_ns,8.695
qm_slice,power_mw,23.5362
qm_slice,setup_slack_ns,0.754735
qm_slice,synth_cells,11096
qm_slice,timed_endpoints,15508
qm_slice,wire_length_um,1.42915e+06
