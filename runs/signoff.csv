name,figure,value
kse_bank,bench_cycles,50084
kse_bank,bench_kmers_per_cycle,11.54
kse_bank,bench_latency_to_result_cycles,26
kse_bank,bench_window_end_ns,44510.5
kse_bank,bench_window_start_ns,42214.4
kse_bank,cell_area_um2,3634.55
kse_bank,core_area_um2,21388.5
kse_bank,die_area_um2,21685.7
kse_bank,excepted_endpoints,0
kse_bank,exceptions,2
kse_bank,hold_slack_ns,0.009846
kse_bank,period_ns,0.909
kse_bank,power_mw,87.0363
kse_bank,setup_slack_ns,0.038851
kse_bank,synth_cells,19288
kse_bank,timed_endpoints,19922
kse_bank,wire_length_um,260180
kse_fabric,bench_cycles,50084
kse_fabric,bench_kmers_per_cycle,11.54
kse_fabric,bench_latency_to_result_cycles,26
kse_fabric,bench_window_end_ns,44510.5
kse_fabric,bench_window_start_ns,42214.4
kse_fabric,cell_area_um2,5253.55
kse_fabric,core_area_um2,11079.6
kse_fabric,die_area_um2,11326.9
kse_fabric,excepted_endpoints,0
kse_fabric,exceptions,2
kse_fabric,hold_slack_ns,0.003431
kse_fabric,period_ns,0.909
kse_fabric,power_mw,5.539
kse_fabric,setup_slack_ns,0.024596
kse_fabric,synth_cells,25235
kse_fabric,timed_endpoints,27616
kse_fabric,wire_length_um,318326
kse_top,bench_cycles,50084
kse_top,bench_kmers_per_cycle,11.54
kse_top,bench_latency_to_result_cycles,26
kse_top,bench_window_end_ns,44510.5
kse_top,bench_window_start_ns,42214.4
kse_top,cell_area_um2,3671.29
kse_top,core_area_um2,121967
kse_top,die_area_um2,122660
kse_top,excepted_endpoints,4973
kse_top,exceptions,27
kse_top,hold_slack_ns,0.008668
kse_top,max_delays_ns,14.545
kse_top,period_ns,0.909
kse_top,power_mw,362.569
kse_top,setup_slack_ns,0.005232
kse_top,synth_cells,16048
kse_top,timed_endpoints,25936
kse_top,wire_length_um,341463
