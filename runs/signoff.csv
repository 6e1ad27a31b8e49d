name,figure,value
qmv,bench_descriptors_per_cycle,2
qmv,bench_latency_cycles,9
qmv,cell_area_um2,6358.83
qmv,core_area_um2,20869.1
qmv,die_area_um2,22182.8
qmv,excepted_endpoints,1926
qmv,exceptions,16
qmv,hold_slack_ns,0.003934
qmv,max_delays_ns,10.888
qmv,period_ns,0.888
qmv,power_mw,177.273
qmv,setup_slack_ns,0.018059
qmv,synth_cells,32147
qmv,throughput_gdps,2.25225
qmv,timed_endpoints,30824
qmv,wire_length_um,361342
