name,figure,value
dlm,bench_cycles,3100
dlm,bench_events_per_kcycle,333
dlm,bench_g_events_per_kcycle,181
dlm,bench_g_window_end_ns,34463
dlm,bench_g_window_start_ns,8876
dlm,bench_x_window_end_ns,1.7013e+06
dlm,bench_x_window_start_ns,1.6236e+06
dlm,cell_area_um2,864678
dlm,core_area_um2,3.49394e+06
dlm,die_area_um2,3.57781e+06
dlm,excepted_endpoints,5148
dlm,exceptions,18
dlm,hold_slack_ns,0.111184
dlm,max_delays_ns,67.2
dlm,period_ns,8
dlm,power_mw,53.9266
dlm,setup_slack_ns,0.742035
dlm,synth_cells,24301
dlm,timed_endpoints,60329
dlm,wire_length_um,2.83915e+06
dlm8,bench_cycles,3100
dlm8,bench_events_per_kcycle,333
dlm8,bench_g_events_per_kcycle,181
dlm8,bench_g_window_end_ns,34463
dlm8,bench_g_window_start_ns,8876
dlm8,bench_x_window_end_ns,1.42642e+06
dlm8,bench_x_window_start_ns,1.34872e+06
dlm8,cell_area_um2,775930
dlm8,core_area_um2,3.11659e+06
dlm8,die_area_um2,3.19584e+06
dlm8,excepted_endpoints,4917
dlm8,exceptions,18
dlm8,hold_slack_ns,0.119675
dlm8,max_delays_ns,67.2
dlm8,period_ns,8
dlm8,power_mw,52.0519
dlm8,setup_slack_ns,0.552871
dlm8,synth_cells,21731
dlm8,timed_endpoints,54275
dlm8,wire_length_um,2.58073e+06
dlm_eco,bench_cycles,3100
dlm_eco,bench_events_per_kcycle,333
dlm_eco,bench_g_events_per_kcycle,181
dlm_eco,bench_g_window_end_ns,34463
dlm_eco,bench_g_window_start_ns,8876
dlm_eco,bench_x_window_end_ns,1.7013e+06
dlm_eco,bench_x_window_start_ns,1.6236e+06
dlm_eco,cell_area_um2,928294
dlm_eco,core_area_um2,3.49394e+06
dlm_eco,die_area_um2,3.57781e+06
dlm_eco,excepted_endpoints,4921
dlm_eco,exceptions,18
dlm_eco,hold_slack_ns,0.061647
dlm_eco,max_delays_ns,67.2
dlm_eco,period_ns,8
dlm_eco,power_mw,54.6847
dlm_eco,setup_slack_ns,0.113201
dlm_eco,synth_cells,24274
dlm_eco,timed_endpoints,60331
dlm_eco,wire_length_um,3.06255e+06
