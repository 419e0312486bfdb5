name,figure,value
aqe,cell_area_um2,25511.8
aqe,core_area_um2,73094.8
aqe,die_area_um2,75483.6
aqe,excepted_endpoints,246
aqe,exceptions,14
aqe,hold_slack_ns,0.010224
aqe,max_delays_ns,11.909
aqe,period_ns,0.909
aqe,power_mw,147.02
aqe,setup_slack_ns,0.004713
aqe,synth_cells,131835
aqe,timed_endpoints,130280
aqe,wire_length_um,1.42097e+06
