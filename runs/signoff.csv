name,figure,value
aob-a0,bench_cycles,7538
aob-a0,bench_host_interval_cycles,8.62
aob-a0,bench_ingress_latency_cycles,5
aob-a0,bench_peak_interval_cycles,2
aob-a0,bench_response_latency_cycles,5
aob-a0,bench_steady_end_ns,6080
aob-a0,bench_steady_start_ns,2080
aob-a0,cell_area_um2,11479
aob-a0,core_area_um2,27253.1
aob-a0,die_area_um2,27990.8
aob-a0,excepted_endpoints,522
aob-a0,exceptions,12
aob-a0,hold_slack_ns,0.008696
aob-a0,max_delays_ns,1
aob-a0,period_ns,1
aob-a0,power_mw,57.7474
aob-a0,setup_slack_ns,0.001126
aob-a0,synth_cells,53914
aob-a0,timed_endpoints,63124
aob-a0,wire_length_um,729580
aob-b1,bench_cycles,7538
aob-b1,bench_host_interval_cycles,8.62
aob-b1,bench_ingress_latency_cycles,5
aob-b1,bench_peak_interval_cycles,2
aob-b1,bench_response_latency_cycles,5
aob-b1,bench_steady_end_ns,6080
aob-b1,bench_steady_start_ns,2080
aob-b1,cell_area_um2,11479
aob-b1,core_area_um2,27253.1
aob-b1,die_area_um2,27990.8
aob-b1,excepted_endpoints,526
aob-b1,exceptions,12
aob-b1,hold_slack_ns,0.008739
aob-b1,max_delays_ns,1
aob-b1,period_ns,1
aob-b1,power_mw,57.7504
aob-b1,setup_slack_ns,0.001123
aob-b1,synth_cells,53759
aob-b1,timed_endpoints,63128
aob-b1,wire_length_um,731497
aob-c0,bench_cycles,7558
aob-c0,bench_host_interval_cycles,8.62
aob-c0,bench_ingress_latency_cycles,5
aob-c0,bench_peak_interval_cycles,2
aob-c0,bench_response_latency_cycles,5
aob-c0,bench_steady_end_ns,5533
aob-c0,bench_steady_start_ns,1893
aob-c0,cell_area_um2,11498.3
aob-c0,core_area_um2,27253.1
aob-c0,die_area_um2,27990.8
aob-c0,excepted_endpoints,526
aob-c0,exceptions,12
aob-c0,hold_slack_ns,0.009218
aob-c0,max_delays_ns,0.909
aob-c0,period_ns,0.909
aob-c0,power_mw,62.4667
aob-c0,setup_slack_ns,0.013625
aob-c0,synth_cells,53759
aob-c0,timed_endpoints,63375
aob-c0,wire_length_um,710370
