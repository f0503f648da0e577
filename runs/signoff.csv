name,figure,value
ldc,bench_latency_cycles,11
ldc,bench_throughput_pct,100
ldc,bench_traffic_from_ns,89742.8
ldc,bench_traffic_to_ns,223076
ldc,cell_area_um2,823748
ldc,core_area_um2,4.29795e+06
ldc,die_area_um2,4.75405e+06
ldc,die_aspect,1.60011
ldc,excepted_endpoints,32348
ldc,exceptions,20
ldc,hold_slack_ns,0.114267
ldc,max_delays_ns,68.138
ldc,period_ns,8.138
ldc,power_mw,93.2908
ldc,setup_slack_ns,0.850244
ldc,synth_cells,32573
ldc,timed_endpoints,97008
ldc,wire_length_um,3.17437e+06
