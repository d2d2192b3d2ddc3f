name,figure,value
kse_tile,bench_cycles,2086
kse_tile,bench_lanes_per_tile,2
kse_tile,bench_latency_cycles,20
kse_tile,bench_terms_per_cycle,32
kse_tile,bench_turnaround_after_pass_one_cycles,91
kse_tile,bench_turnaround_after_pass_two_cycles,47
kse_tile,bench_turnaround_per_batch_cycles,138
kse_tile,cell_area_um2,2668.29
kse_tile,core_area_um2,4154.63
kse_tile,die_area_um2,4442.85
kse_tile,excepted_endpoints,0
kse_tile,exceptions,2
kse_tile,hold_slack_ns,0.00994
kse_tile,period_ns,0.833
kse_tile,power_mw,1.20668
kse_tile,setup_slack_ns,0.024485
kse_tile,synth_cells,17090
kse_tile,timed_endpoints,7536
kse_tile,wire_length_um,78939
kse_tile_1400,bench_cycles,2086
kse_tile_1400,bench_lanes_per_tile,2
kse_tile_1400,bench_latency_cycles,20
kse_tile_1400,bench_terms_per_cycle,32
kse_tile_1400,bench_turnaround_after_pass_one_cycles,91
kse_tile_1400,bench_turnaround_after_pass_two_cycles,47
kse_tile_1400,bench_turnaround_per_batch_cycles,138
kse_tile_1400,cell_area_um2,2800.13
kse_tile_1400,core_area_um2,4154.63
kse_tile_1400,die_area_um2,4442.85
kse_tile_1400,excepted_endpoints,0
kse_tile_1400,exceptions,2
kse_tile_1400,hold_slack_ns,0.01249
kse_tile_1400,period_ns,0.714
kse_tile_1400,power_mw,1.52729
kse_tile_1400,setup_slack_ns,0.020162
kse_tile_1400,synth_cells,17669
kse_tile_1400,timed_endpoints,7552
kse_tile_1400,wire_length_um,80398.4
kse_top,bench_cycles,2086
kse_top,bench_lanes_per_tile,2
kse_top,bench_latency_cycles,20
kse_top,bench_terms_per_cycle,32
kse_top,bench_turnaround_after_pass_one_cycles,91
kse_top,bench_turnaround_after_pass_two_cycles,47
kse_top,bench_turnaround_per_batch_cycles,138
kse_top,cell_area_um2,5709.76
kse_top,core_area_um2,106787
kse_top,die_area_um2,106787
kse_top,excepted_endpoints,40
kse_top,exceptions,9
kse_top,hold_slack_ns,0.004461
kse_top,max_delays_ns,0.833
kse_top,period_ns,0.833
kse_top,power_mw,50.0462
kse_top,setup_slack_ns,0.024018
kse_top,synth_cells,27487
kse_top,throughput_ratio,1
kse_top,timed_endpoints,36236
kse_top,wire_length_um,537048
kse_top_1400,bench_cycles,2086
kse_top_1400,bench_lanes_per_tile,2
kse_top_1400,bench_latency_cycles,20
kse_top_1400,bench_terms_per_cycle,32
kse_top_1400,bench_turnaround_after_pass_one_cycles,91
kse_top_1400,bench_turnaround_after_pass_two_cycles,47
kse_top_1400,bench_turnaround_per_batch_cycles,138
kse_top_1400,cell_area_um2,5857.4
kse_top_1400,core_area_um2,106787
kse_top_1400,die_area_um2,106787
kse_top_1400,excepted_endpoints,40
kse_top_1400,exceptions,9
kse_top_1400,hold_slack_ns,0.009887
kse_top_1400,max_delays_ns,0.714
kse_top_1400,period_ns,0.714
kse_top_1400,power_mw,60.9542
kse_top_1400,setup_slack_ns,0.010213
kse_top_1400,synth_cells,28722
kse_top_1400,throughput_ratio,1
kse_top_1400,timed_endpoints,36294
kse_top_1400,wire_length_um,555624
kse_top_1400_counter_clear,bench_cycles,2086
kse_top_1400_counter_clear,bench_lanes_per_tile,2
kse_top_1400_counter_clear,bench_latency_cycles,20
kse_top_1400_counter_clear,bench_terms_per_cycle,32
kse_top_1400_counter_clear,bench_turnaround_after_pass_one_cycles,91
kse_top_1400_counter_clear,bench_turnaround_after_pass_two_cycles,47
kse_top_1400_counter_clear,bench_turnaround_per_batch_cycles,138
kse_top_1400_counter_clear,cell_area_um2,5820.55
kse_top_1400_counter_clear,core_area_um2,106787
kse_top_1400_counter_clear,die_area_um2,106787
kse_top_1400_counter_clear,excepted_endpoints,40
kse_top_1400_counter_clear,exceptions,9
kse_top_1400_counter_clear,hold_slack_ns,0.008462
kse_top_1400_counter_clear,max_delays_ns,0.714
kse_top_1400_counter_clear,period_ns,0.714
kse_top_1400_counter_clear,power_mw,62.7235
kse_top_1400_counter_clear,setup_slack_ns,0.013798
kse_top_1400_counter_clear,synth_cells,28705
kse_top_1400_counter_clear,throughput_ratio,1
kse_top_1400_counter_clear,timed_endpoints,36142
kse_top_1400_counter_clear,wire_length_um,540179
kse_top_run_counters,bench_cycles,2086
kse_top_run_counters,bench_lanes_per_tile,2
kse_top_run_counters,bench_latency_cycles,20
kse_top_run_counters,bench_terms_per_cycle,32
kse_top_run_counters,bench_turnaround_after_pass_one_cycles,91
kse_top_run_counters,bench_turnaround_after_pass_two_cycles,47
kse_top_run_counters,bench_turnaround_per_batch_cycles,138
kse_top_run_counters,cell_area_um2,5647.34
kse_top_run_counters,core_area_um2,106787
kse_top_run_counters,die_area_um2,106787
kse_top_run_counters,excepted_endpoints,40
kse_top_run_counters,exceptions,9
kse_top_run_counters,hold_slack_ns,0.008481
kse_top_run_counters,max_delays_ns,0.833
kse_top_run_counters,period_ns,0.833
kse_top_run_counters,power_mw,51.202
kse_top_run_counters,setup_slack_ns,0.022352
kse_top_run_counters,synth_cells,27323
kse_top_run_counters,throughput_ratio,1
kse_top_run_counters,timed_endpoints,36084
kse_top_run_counters,wire_length_um,536393
