name,figure,value
kse_tile,bench_cycles,2086
kse_tile,bench_lanes_per_tile,2
kse_tile,bench_latency_cycles,20
kse_tile,bench_terms_per_cycle,32
kse_tile,bench_turnaround_after_pass_one_cycles,91
kse_tile,bench_turnaround_after_pass_two_cycles,47
kse_tile,bench_turnaround_per_batch_cycles,138
kse_tile,cell_area_um2,2669.8
kse_tile,core_area_um2,4154.63
kse_tile,die_area_um2,4442.85
kse_tile,excepted_endpoints,0
kse_tile,exceptions,2
kse_tile,hold_slack_ns,0.009607
kse_tile,period_ns,0.833
kse_tile,power_mw,1.30913
kse_tile,setup_slack_ns,0.022029
kse_tile,synth_cells,17090
kse_tile,timed_endpoints,7536
kse_tile,wire_length_um,77485.6
