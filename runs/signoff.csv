name,figure,value
dlm,bench_cycles,5000
dlm,bench_events_per_kcycle,333
dlm,bench_traffic_end_ns,46063
dlm,bench_traffic_start_ns,6063
dlm,cell_area_um2,903464
dlm,core_area_um2,3.49394e+06
dlm,die_area_um2,3.57781e+06
dlm,excepted_endpoints,4835
dlm,exceptions,18
dlm,hold_slack_ns,0.065921
dlm,max_delays_ns,67.2
dlm,period_ns,8
dlm,power_mw,40.3117
dlm,setup_slack_ns,0.263508
dlm,synth_cells,25586
dlm,timed_endpoints,57490
dlm,wire_length_um,2.94307e+06
