name,figure,value
falcon_foe,bench_acq_cycles,28718
falcon_foe,bench_acq_end_ns,30653
falcon_foe,bench_acq_start_ns,3600
falcon_foe,bench_idle_end_ns,34438
falcon_foe,bench_idle_start_ns,32272
falcon_foe,bench_track_end_ns,38536
falcon_foe,bench_track_latency_cycles,1057
falcon_foe,bench_track_start_ns,37418
falcon_foe,cell_area_um2,6665.55
falcon_foe,core_area_um2,16264.6
falcon_foe,die_area_um2,17407.6
falcon_foe,excepted_endpoints,507
falcon_foe,exceptions,9
falcon_foe,hold_slack_ns,0.007324
falcon_foe,max_delays_ns,3.293
falcon_foe,period_ns,0.941176
falcon_foe,power_mw,36.2863
falcon_foe,setup_slack_ns,0.029052
falcon_foe,synth_cells,38732
falcon_foe,timed_endpoints,30326
falcon_foe,wire_length_um,247945
falcon_foe_1250,bench_acq_cycles,28718
falcon_foe_1250,bench_acq_end_ns,26032
falcon_foe_1250,bench_acq_start_ns,3057
falcon_foe_1250,bench_idle_end_ns,29247
falcon_foe_1250,bench_idle_start_ns,27407
falcon_foe_1250,bench_track_end_ns,32727
falcon_foe_1250,bench_track_latency_cycles,1057
falcon_foe_1250,bench_track_start_ns,31777
falcon_foe_1250,cell_area_um2,6987.54
falcon_foe_1250,core_area_um2,16264.6
falcon_foe_1250,die_area_um2,17407.6
falcon_foe_1250,excepted_endpoints,507
falcon_foe_1250,exceptions,9
falcon_foe_1250,hold_slack_ns,0.007663
falcon_foe_1250,max_delays_ns,2.8
falcon_foe_1250,period_ns,0.8
falcon_foe_1250,power_mw,43.1597
falcon_foe_1250,setup_slack_ns,0.020048
falcon_foe_1250,synth_cells,39159
falcon_foe_1250,timed_endpoints,30626
falcon_foe_1250,wire_length_um,243544
falcon_foe_1250_lp,bench_acq_cycles,28718
falcon_foe_1250_lp,bench_acq_end_ns,26032
falcon_foe_1250_lp,bench_acq_start_ns,3057
falcon_foe_1250_lp,bench_idle_end_ns,29247
falcon_foe_1250_lp,bench_idle_start_ns,27407
falcon_foe_1250_lp,bench_track_end_ns,32727
falcon_foe_1250_lp,bench_track_latency_cycles,1057
falcon_foe_1250_lp,bench_track_start_ns,31777
falcon_foe_1250_lp,cell_area_um2,6967.13
falcon_foe_1250_lp,core_area_um2,16264.6
falcon_foe_1250_lp,die_area_um2,17407.6
falcon_foe_1250_lp,excepted_endpoints,507
falcon_foe_1250_lp,exceptions,9
falcon_foe_1250_lp,hold_slack_ns,0.007165
falcon_foe_1250_lp,max_delays_ns,2.8
falcon_foe_1250_lp,period_ns,0.8
falcon_foe_1250_lp,power_mw,41.2839
falcon_foe_1250_lp,setup_slack_ns,0.019313
falcon_foe_1250_lp,synth_cells,40927
falcon_foe_1250_lp,timed_endpoints,29094
falcon_foe_1250_lp,wire_length_um,253702
falcon_foe_1250_wide,bench_acq_cycles,28718
falcon_foe_1250_wide,bench_acq_end_ns,26032
falcon_foe_1250_wide,bench_acq_start_ns,3057
falcon_foe_1250_wide,bench_idle_end_ns,29247
falcon_foe_1250_wide,bench_idle_start_ns,27407
falcon_foe_1250_wide,bench_track_end_ns,32727
falcon_foe_1250_wide,bench_track_latency_cycles,1057
falcon_foe_1250_wide,bench_track_start_ns,31777
falcon_foe_1250_wide,cell_area_um2,6954.19
falcon_foe_1250_wide,core_area_um2,16167.6
falcon_foe_1250_wide,die_area_um2,17351.5
falcon_foe_1250_wide,excepted_endpoints,507
falcon_foe_1250_wide,exceptions,9
falcon_foe_1250_wide,hold_slack_ns,0.004337
falcon_foe_1250_wide,max_delays_ns,2.8
falcon_foe_1250_wide,period_ns,0.8
falcon_foe_1250_wide,power_mw,41.2891
falcon_foe_1250_wide,setup_slack_ns,0.023058
falcon_foe_1250_wide,synth_cells,40927
falcon_foe_1250_wide,timed_endpoints,29094
falcon_foe_1250_wide,wire_length_um,260465
falcon_foe_eco,bench_acq_cycles,28718
falcon_foe_eco,bench_acq_end_ns,30653
falcon_foe_eco,bench_acq_start_ns,3600
falcon_foe_eco,bench_idle_end_ns,34438
falcon_foe_eco,bench_idle_start_ns,32272
falcon_foe_eco,bench_track_end_ns,38536
falcon_foe_eco,bench_track_latency_cycles,1057
falcon_foe_eco,bench_track_start_ns,37418
falcon_foe_eco,cell_area_um2,6840.44
falcon_foe_eco,core_area_um2,16264.6
falcon_foe_eco,die_area_um2,17407.6
falcon_foe_eco,excepted_endpoints,507
falcon_foe_eco,exceptions,9
falcon_foe_eco,hold_slack_ns,0.009459
falcon_foe_eco,max_delays_ns,3.293
falcon_foe_eco,period_ns,0.941176
falcon_foe_eco,power_mw,36.4126
falcon_foe_eco,setup_slack_ns,0.032245
falcon_foe_eco,synth_cells,38823
falcon_foe_eco,timed_endpoints,30474
falcon_foe_eco,wire_length_um,251713
falcon_foe_eco_1_2,bench_acq_cycles,28718
falcon_foe_eco_1_2,bench_acq_end_ns,30653
falcon_foe_eco_1_2,bench_acq_start_ns,3600
falcon_foe_eco_1_2,bench_idle_end_ns,34438
falcon_foe_eco_1_2,bench_idle_start_ns,32272
falcon_foe_eco_1_2,bench_track_end_ns,38536
falcon_foe_eco_1_2,bench_track_latency_cycles,1057
falcon_foe_eco_1_2,bench_track_start_ns,37418
falcon_foe_eco_1_2,cell_area_um2,6840.44
falcon_foe_eco_1_2,core_area_um2,16264.6
falcon_foe_eco_1_2,die_area_um2,17407.6
falcon_foe_eco_1_2,excepted_endpoints,507
falcon_foe_eco_1_2,exceptions,9
falcon_foe_eco_1_2,hold_slack_ns,0.009459
falcon_foe_eco_1_2,max_delays_ns,3.293
falcon_foe_eco_1_2,period_ns,0.941176
falcon_foe_eco_1_2,power_mw,36.4128
falcon_foe_eco_1_2,setup_slack_ns,0.032245
falcon_foe_eco_1_2,synth_cells,38716
falcon_foe_eco_1_2,timed_endpoints,30476
falcon_foe_eco_1_2,wire_length_um,251942
