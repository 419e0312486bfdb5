name,figure,value
aqe,bench_ack_per_kcycle,999
aqe,bench_cmd_per_kcycle,999
aqe,bench_hot_sustained_ack_per_kcycle,1000
aqe,bench_hot_sustained_cmd_per_kcycle,1000
aqe,bench_idle_latency_cycles,7
aqe,bench_steady_from_ns,3828
aqe,bench_steady_to_ns,5646
aqe,bench_sustained_ack_per_kcycle,1000
aqe,bench_sustained_cmd_per_kcycle,1000
aqe,cell_area_um2,24862.4
aqe,core_area_um2,73094.8
aqe,die_area_um2,75483.6
aqe,excepted_endpoints,252
aqe,exceptions,14
aqe,hold_slack_ns,0.011435
aqe,max_delays_ns,11.909
aqe,period_ns,0.909
aqe,power_mw,160.953
aqe,setup_slack_ns,0.006139
aqe,synth_cells,134927
aqe,timed_endpoints,130380
aqe,wire_length_um,1.43109e+06
