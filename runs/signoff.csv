name,figure,value
qmv,bench_descriptors_per_cycle,2
qmv,bench_latency_cycles,9
qmv,bench_response_wait_pipe0_stream,1
qmv,bench_response_wait_pipe1,1
qmv,bench_response_wait_reserved,6
qmv,bench_response_wait_shared_older_pipe0,2
qmv,bench_response_wait_shared_older_pipe1,2
qmv,bench_response_wait_shared_younger_pipe0,2
qmv,bench_response_wait_shared_younger_pipe1,2
qmv,cell_area_um2,6451.56
qmv,core_area_um2,20869.1
qmv,die_area_um2,22182.8
qmv,excepted_endpoints,2496
qmv,exceptions,17
qmv,hold_slack_ns,0.008802
qmv,max_delays_ns,10.888
qmv,period_ns,0.888
qmv,power_mw,177.763
qmv,setup_slack_ns,0.008618
qmv,synth_cells,32171
qmv,throughput_gdps,2.25225
qmv,timed_endpoints,37913
qmv,wire_length_um,372488
qmv-1200,bench_descriptors_per_cycle,2
qmv-1200,bench_latency_cycles,9
qmv-1200,bench_response_wait_pipe0_stream,1
qmv-1200,bench_response_wait_pipe1,1
qmv-1200,bench_response_wait_reserved,6
qmv-1200,bench_response_wait_shared_older_pipe0,2
qmv-1200,bench_response_wait_shared_older_pipe1,2
qmv-1200,bench_response_wait_shared_younger_pipe0,2
qmv-1200,bench_response_wait_shared_younger_pipe1,2
qmv-1200,cell_area_um2,6564.12
qmv-1200,core_area_um2,20869.1
qmv-1200,die_area_um2,22182.8
qmv-1200,excepted_endpoints,2496
qmv-1200,exceptions,17
qmv-1200,hold_slack_ns,0.008538
qmv-1200,max_delays_ns,10.833
qmv-1200,period_ns,0.833
qmv-1200,power_mw,189.386
qmv-1200,setup_slack_ns,0.012895
qmv-1200,synth_cells,32171
qmv-1200,throughput_gdps,2.40096
qmv-1200,timed_endpoints,37913
qmv-1200,wire_length_um,374950
qmv-fix,bench_descriptors_per_cycle,2
qmv-fix,bench_latency_cycles,9
qmv-fix,bench_merge_groups,564
qmv-fix,bench_merges,564
qmv-fix,bench_response_wait_pipe0_stream,1
qmv-fix,bench_response_wait_pipe1,1
qmv-fix,bench_response_wait_reserved,6
qmv-fix,bench_response_wait_shared_older_pipe0,2
qmv-fix,bench_response_wait_shared_older_pipe1,2
qmv-fix,bench_response_wait_shared_younger_pipe0,2
qmv-fix,bench_response_wait_shared_younger_pipe1,2
qmv-fix,cell_area_um2,6471.81
qmv-fix,core_area_um2,20869.1
qmv-fix,die_area_um2,22182.8
qmv-fix,excepted_endpoints,2500
qmv-fix,exceptions,17
qmv-fix,fix_cells_changed,0
qmv-fix,hold_slack_ns,0.008564
qmv-fix,max_delays_ns,10.888
qmv-fix,period_ns,0.888
qmv-fix,power_mw,177.982
qmv-fix,setup_slack_ns,0.001788
qmv-fix,synth_cells,47444
qmv-fix,throughput_gdps,2.25225
qmv-fix,timed_endpoints,37925
qmv-fix,wire_length_um,378061
qmv-merge,bench_descriptors_per_cycle,2
qmv-merge,bench_latency_cycles,9
qmv-merge,bench_merge_groups,564
qmv-merge,bench_merges,564
qmv-merge,bench_response_wait_pipe0_stream,1
qmv-merge,bench_response_wait_pipe1,1
qmv-merge,bench_response_wait_reserved,6
qmv-merge,bench_response_wait_shared_older_pipe0,2
qmv-merge,bench_response_wait_shared_older_pipe1,2
qmv-merge,bench_response_wait_shared_younger_pipe0,2
qmv-merge,bench_response_wait_shared_younger_pipe1,2
qmv-merge,cell_area_um2,6471.81
qmv-merge,core_area_um2,20869.1
qmv-merge,die_area_um2,22182.8
qmv-merge,eco_cells,154
qmv-merge,eco_flops,2
qmv-merge,eco_gates,148
qmv-merge,excepted_endpoints,2496
qmv-merge,exceptions,17
qmv-merge,hold_slack_ns,0.008464
qmv-merge,max_delays_ns,10.888
qmv-merge,period_ns,0.888
qmv-merge,power_mw,177.901
qmv-merge,setup_slack_ns,0.001789
qmv-merge,synth_cells,47443
qmv-merge,throughput_gdps,2.25225
qmv-merge,timed_endpoints,37923
qmv-merge,wire_length_um,377877
