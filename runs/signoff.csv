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
qmv,cell_area_um2,6415.26
qmv,core_area_um2,20869.1
qmv,die_area_um2,22182.8
qmv,excepted_endpoints,2496
qmv,exceptions,17
qmv,hold_slack_ns,0.00909
qmv,max_delays_ns,10.888
qmv,period_ns,0.888
qmv,power_mw,177.625
qmv,setup_slack_ns,0.010164
qmv,synth_cells,32171
qmv,throughput_gdps,2.25225
qmv,timed_endpoints,37913
qmv,wire_length_um,372171
qmv-1200,bench_descriptors_per_cycle,2
qmv-1200,bench_latency_cycles,9
qmv-1200,bench_response_wait_pipe0_stream,1
qmv-1200,bench_response_wait_pipe1,1
qmv-1200,bench_response_wait_reserved,6
qmv-1200,bench_response_wait_shared_older_pipe0,2
qmv-1200,bench_response_wait_shared_older_pipe1,2
qmv-1200,bench_response_wait_shared_younger_pipe0,2
qmv-1200,bench_response_wait_shared_younger_pipe1,2
qmv-1200,cell_area_um2,6568.3
qmv-1200,core_area_um2,20869.1
qmv-1200,die_area_um2,22182.8
qmv-1200,excepted_endpoints,2496
qmv-1200,exceptions,17
qmv-1200,hold_slack_ns,0.008253
qmv-1200,max_delays_ns,10.833
qmv-1200,period_ns,0.833
qmv-1200,power_mw,189.348
qmv-1200,setup_slack_ns,0.008031
qmv-1200,synth_cells,32171
qmv-1200,throughput_gdps,2.40096
qmv-1200,timed_endpoints,37913
qmv-1200,wire_length_um,377725
qmv-fix,bench_descriptors_per_cycle,2
qmv-fix,bench_latency_cycles,9
qmv-fix,bench_merge_groups,546
qmv-fix,bench_merges,546
qmv-fix,bench_response_wait_pipe0_stream,1
qmv-fix,bench_response_wait_pipe1,1
qmv-fix,bench_response_wait_reserved,6
qmv-fix,bench_response_wait_shared_older_pipe0,2
qmv-fix,bench_response_wait_shared_older_pipe1,2
qmv-fix,bench_response_wait_shared_younger_pipe0,2
qmv-fix,bench_response_wait_shared_younger_pipe1,2
qmv-fix,cell_area_um2,6491.6
qmv-fix,core_area_um2,20869.1
qmv-fix,die_area_um2,22182.8
qmv-fix,excepted_endpoints,1932
qmv-fix,exceptions,16
qmv-fix,fix_cells_changed,0
qmv-fix,hold_slack_ns,0.008469
qmv-fix,max_delays_ns,10.888
qmv-fix,period_ns,0.888
qmv-fix,power_mw,177.86
qmv-fix,setup_slack_ns,0.008252
qmv-fix,synth_cells,47184
qmv-fix,throughput_gdps,2.25225
qmv-fix,timed_endpoints,30834
qmv-fix,wire_length_um,377816
qmv-merge,bench_descriptors_per_cycle,2
qmv-merge,bench_latency_cycles,9
qmv-merge,bench_response_wait_pipe0_stream,1
qmv-merge,bench_response_wait_pipe1,1
qmv-merge,bench_response_wait_reserved,6
qmv-merge,bench_response_wait_shared_older_pipe0,2
qmv-merge,bench_response_wait_shared_older_pipe1,2
qmv-merge,bench_response_wait_shared_younger_pipe0,2
qmv-merge,bench_response_wait_shared_younger_pipe1,2
qmv-merge,cell_area_um2,6430.96
qmv-merge,core_area_um2,20869.1
qmv-merge,die_area_um2,22182.8
qmv-merge,eco_cells,125
qmv-merge,eco_flops,1
qmv-merge,eco_gates,122
qmv-merge,excepted_endpoints,2496
qmv-merge,exceptions,17
qmv-merge,hold_slack_ns,0.008792
qmv-merge,max_delays_ns,10.888
qmv-merge,period_ns,0.888
qmv-merge,power_mw,177.756
qmv-merge,setup_slack_ns,0.009849
qmv-merge,synth_cells,46956
qmv-merge,throughput_gdps,2.25225
qmv-merge,timed_endpoints,37918
qmv-merge,wire_length_um,376962
