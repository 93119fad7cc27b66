name,figure,value
crombec_csi,bench_cycles,64906
crombec_csi,bench_report_latency_cycles,64327
crombec_csi,cell_area_um2,12464.7
crombec_csi,core_area_um2,33843.9
crombec_csi,die_area_um2,35475.5
crombec_csi,excepted_endpoints,0
crombec_csi,exceptions,1
crombec_csi,hold_slack_ns,0.006701
crombec_csi,period_ns,1.01725
crombec_csi,power_mw,34.6062
crombec_csi,sequential_clock_power_mw,9.96502
crombec_csi,setup_slack_ns,0.191334
crombec_csi,synth_cells,72665
crombec_csi,timed_endpoints,78867
crombec_csi,wire_length_um,628772
crombec_csi-1.1,bench_cycles,64906
crombec_csi-1.1,bench_report_latency_cycles,64327
crombec_csi-1.1,cell_area_um2,11452.1
crombec_csi-1.1,core_area_um2,33843.9
crombec_csi-1.1,die_area_um2,35475.5
crombec_csi-1.1,excepted_endpoints,0
crombec_csi-1.1,exceptions,2
crombec_csi-1.1,hold_slack_ns,0.010433
crombec_csi-1.1,period_ns,1.01725
crombec_csi-1.1,power_mw,64.698
crombec_csi-1.1,setup_slack_ns,0.025493
crombec_csi-1.1,synth_cells,68011
crombec_csi-1.1,timed_endpoints,57204
crombec_csi-1.1,wire_length_um,598086
crombec_csi-1228,bench_cycles,64906
crombec_csi-1228,bench_report_latency_cycles,64327
crombec_csi-1228,cell_area_um2,12464.7
crombec_csi-1228,core_area_um2,33843.9
crombec_csi-1228,die_area_um2,35475.5
crombec_csi-1228,excepted_endpoints,0
crombec_csi-1228,exceptions,1
crombec_csi-1228,hold_slack_ns,0.006701
crombec_csi-1228,period_ns,0.8138
crombec_csi-1228,power_mw,39.3335
crombec_csi-1228,sequential_clock_power_mw,12.45
crombec_csi-1228,setup_slack_ns,0.03018
crombec_csi-1228,synth_cells,72665
crombec_csi-1228,timed_endpoints,78867
crombec_csi-1228,wire_length_um,628772
crombec_csi-2.1,bench_cycles,64906
crombec_csi-2.1,bench_report_latency_cycles,64327
crombec_csi-2.1,cell_area_um2,11468.6
crombec_csi-2.1,core_area_um2,33843.9
crombec_csi-2.1,die_area_um2,35475.5
crombec_csi-2.1,excepted_endpoints,0
crombec_csi-2.1,exceptions,1
crombec_csi-2.1,hold_slack_ns,0.00896
crombec_csi-2.1,period_ns,1.01725
crombec_csi-2.1,power_mw,33.188
crombec_csi-2.1,sequential_clock_power_mw,8.89217
crombec_csi-2.1,setup_slack_ns,0.042155
crombec_csi-2.1,synth_cells,67880
crombec_csi-2.1,timed_endpoints,71304
crombec_csi-2.1,wire_length_um,638185
crombec_csi-compact,bench_cycles,64906
crombec_csi-compact,bench_report_latency_cycles,64327
crombec_csi-compact,cell_area_um2,12417
crombec_csi-compact,core_area_um2,29407.4
crombec_csi-compact,die_area_um2,30929.1
crombec_csi-compact,excepted_endpoints,0
crombec_csi-compact,exceptions,1
crombec_csi-compact,hold_slack_ns,0.010709
crombec_csi-compact,period_ns,1.01725
crombec_csi-compact,power_mw,34.3859
crombec_csi-compact,sequential_clock_power_mw,9.77846
crombec_csi-compact,setup_slack_ns,0.206219
crombec_csi-compact,synth_cells,72665
crombec_csi-compact,timed_endpoints,78843
crombec_csi-compact,wire_length_um,639547
crombec_csi-compact-1228,bench_cycles,64906
crombec_csi-compact-1228,bench_report_latency_cycles,64327
crombec_csi-compact-1228,cell_area_um2,12417
crombec_csi-compact-1228,core_area_um2,29407.4
crombec_csi-compact-1228,die_area_um2,30929.1
crombec_csi-compact-1228,excepted_endpoints,0
crombec_csi-compact-1228,exceptions,1
crombec_csi-compact-1228,hold_slack_ns,0.010709
crombec_csi-compact-1228,period_ns,0.8138
crombec_csi-compact-1228,power_mw,39.0523
crombec_csi-compact-1228,sequential_clock_power_mw,12.217
crombec_csi-compact-1228,setup_slack_ns,0.029946
crombec_csi-compact-1228,synth_cells,72665
crombec_csi-compact-1228,timed_endpoints,78843
crombec_csi-compact-1228,wire_length_um,639547
