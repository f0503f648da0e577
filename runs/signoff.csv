name,figure,value
ldc,bench_latency_cycles,11
ldc,bench_throughput_pct,100
ldc,bench_traffic_from_ns,89742.8
ldc,bench_traffic_to_ns,223076
ldc,cell_area_um2,835941
ldc,core_area_um2,4.29795e+06
ldc,die_area_um2,4.75405e+06
ldc,die_aspect,1.60011
ldc,excepted_endpoints,32364
ldc,exceptions,19
ldc,hold_slack_ns,0.122994
ldc,max_delays_ns,68.138
ldc,period_ns,8.138
ldc,power_mw,94.1414
ldc,setup_slack_ns,0.557058
ldc,synth_cells,32737
ldc,timed_endpoints,104699
ldc,wire_length_um,3.30519e+06
ldc16,bench_latency_cycles,11
ldc16,bench_throughput_pct,100
ldc16,bench_traffic_from_ns,89742.8
ldc16,bench_traffic_to_ns,223076
ldc16,cell_area_um2,988565
ldc16,core_area_um2,4.57587e+06
ldc16,die_area_um2,5.04583e+06
ldc16,die_aspect,1.59865
ldc16,excepted_endpoints,38840
ldc16,exceptions,18
ldc16,hold_slack_ns,0.090107
ldc16,max_delays_ns,68.138
ldc16,period_ns,8.138
ldc16,power_mw,52.7161
ldc16,setup_slack_ns,0.523201
ldc16,synth_cells,33299
ldc16,timed_endpoints,130335
ldc16,wire_length_um,3.70552e+06
ldc_1_2,bench_latency_cycles,11
ldc_1_2,bench_throughput_pct,100
ldc_1_2,bench_traffic_from_ns,89742.8
ldc_1_2,bench_traffic_to_ns,223076
ldc_1_2,cell_area_um2,835941
ldc_1_2,core_area_um2,4.29795e+06
ldc_1_2,die_area_um2,4.75405e+06
ldc_1_2,die_aspect,1.60011
ldc_1_2,excepted_endpoints,32364
ldc_1_2,exceptions,20
ldc_1_2,hold_slack_ns,0.122994
ldc_1_2,max_delays_ns,68.138
ldc_1_2,period_ns,8.138
ldc_1_2,power_mw,94.1307
ldc_1_2,setup_slack_ns,1.16064
ldc_1_2,synth_cells,32607
ldc_1_2,timed_endpoints,97024
ldc_1_2,wire_length_um,3.28562e+06
ldc_1_5,bench_latency_cycles,11
ldc_1_5,bench_throughput_pct,100
ldc_1_5,bench_traffic_from_ns,89742.8
ldc_1_5,bench_traffic_to_ns,223076
ldc_1_5,cell_area_um2,835941
ldc_1_5,core_area_um2,4.29795e+06
ldc_1_5,die_area_um2,4.75405e+06
ldc_1_5,die_aspect,1.60011
ldc_1_5,excepted_endpoints,32392
ldc_1_5,exceptions,18
ldc_1_5,hold_slack_ns,0.111695
ldc_1_5,max_delays_ns,68.138
ldc_1_5,period_ns,8.138
ldc_1_5,power_mw,94.1926
ldc_1_5,setup_slack_ns,0.204153
ldc_1_5,synth_cells,32648
ldc_1_5,timed_endpoints,105311
ldc_1_5,wire_length_um,3.31882e+06
ldc_2_0,bench_latency_cycles,11
ldc_2_0,bench_throughput_pct,100
ldc_2_0,bench_traffic_from_ns,89742.8
ldc_2_0,bench_traffic_to_ns,223076
ldc_2_0,cell_area_um2,901356
ldc_2_0,core_area_um2,4.29795e+06
ldc_2_0,die_area_um2,4.75405e+06
ldc_2_0,die_aspect,1.60011
ldc_2_0,excepted_endpoints,36256
ldc_2_0,exceptions,18
ldc_2_0,hold_slack_ns,0.121709
ldc_2_0,max_delays_ns,68.138
ldc_2_0,period_ns,8.138
ldc_2_0,power_mw,37.9052
ldc_2_0,setup_slack_ns,0.606947
ldc_2_0,synth_cells,29212
ldc_2_0,timed_endpoints,119084
ldc_2_0,wire_length_um,3.44304e+06
