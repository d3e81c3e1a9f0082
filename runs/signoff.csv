name,figure,value
kse_bank,bench_cycles,81786
kse_bank,bench_kmers_per_cycle,11.25
kse_bank,bench_latency_to_result_cycles,26
kse_bank,bench_reads_in_flight,31.75
kse_bank,bench_short_read_hit_cycles,4.46
kse_bank,bench_window_end_ns,71948.7
kse_bank,bench_window_start_ns,50127.3
kse_bank,cell_area_um2,3590.09
kse_bank,core_area_um2,20168.5
kse_bank,die_area_um2,20457.7
kse_bank,excepted_endpoints,0
kse_bank,exceptions,2
kse_bank,hold_slack_ns,0.010432
kse_bank,period_ns,0.909
kse_bank,power_mw,88.3957
kse_bank,setup_slack_ns,0.022029
kse_bank,synth_cells,19350
kse_bank,timed_endpoints,19922
kse_bank,wire_length_um,254511
kse_fabric,cell_area_um2,5179.34
kse_fabric,core_area_um2,11026.7
kse_fabric,die_area_um2,11270.7
kse_fabric,excepted_endpoints,0
kse_fabric,exceptions,2
kse_fabric,hold_slack_ns,0.003542
kse_fabric,period_ns,0.909
kse_fabric,power_mw,12.2199
kse_fabric,setup_slack_ns,0.015687
kse_fabric,synth_cells,25235
kse_fabric,timed_endpoints,27616
kse_fabric,wire_length_um,307010
kse_fabric-rev2,cell_area_um2,5219.39
kse_fabric-rev2,core_area_um2,11026.7
kse_fabric-rev2,die_area_um2,11270.7
kse_fabric-rev2,excepted_endpoints,0
kse_fabric-rev2,exceptions,2
kse_fabric-rev2,hold_slack_ns,0.008586
kse_fabric-rev2,period_ns,0.909
kse_fabric-rev2,power_mw,12.2048
kse_fabric-rev2,setup_slack_ns,0.008164
kse_fabric-rev2,synth_cells,25318
kse_fabric-rev2,timed_endpoints,27616
kse_fabric-rev2,wire_length_um,311936
kse_top,bench_cycles,81786
kse_top,bench_kmers_per_cycle,11.25
kse_top,bench_latency_to_result_cycles,26
kse_top,bench_reads_in_flight,31.75
kse_top,bench_short_read_hit_cycles,4.46
kse_top,bench_window_end_ns,71948.7
kse_top,bench_window_start_ns,50127.3
kse_top,cell_area_um2,3454.72
kse_top,core_area_um2,116646
kse_top,die_area_um2,117323
kse_top,excepted_endpoints,4849
kse_top,exceptions,27
kse_top,hold_slack_ns,0.00519
kse_top,max_delays_ns,14.545
kse_top,period_ns,0.909
kse_top,power_mw,376.443
kse_top,setup_slack_ns,0.029647
kse_top,synth_cells,16002
kse_top,timed_endpoints,25948
kse_top,wire_length_um,322238
kse_top-rev2,bench_cycles,81878
kse_top-rev2,bench_hot_bank_final_wait_cycles,2
kse_top-rev2,bench_hot_bank_outside_wait_cycles,0
kse_top-rev2,bench_kmers_per_cycle,11.24
kse_top-rev2,bench_latency_to_result_cycles,26
kse_top-rev2,bench_reads_in_flight,31.75
kse_top-rev2,bench_short_read_hit_cycles,4.46
kse_top-rev2,bench_window_end_ns,72025.1
kse_top-rev2,bench_window_start_ns,50181.8
kse_top-rev2,cell_area_um2,3454.72
kse_top-rev2,core_area_um2,116646
kse_top-rev2,die_area_um2,117323
kse_top-rev2,excepted_endpoints,4849
kse_top-rev2,exceptions,27
kse_top-rev2,hold_slack_ns,0.00519
kse_top-rev2,max_delays_ns,14.545
kse_top-rev2,period_ns,0.909
kse_top-rev2,power_mw,376.11
kse_top-rev2,setup_slack_ns,0.028459
kse_top-rev2,synth_cells,16002
kse_top-rev2,timed_endpoints,25948
kse_top-rev2,wire_length_um,322238
