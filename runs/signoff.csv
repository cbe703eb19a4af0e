name,figure,value
wcb,bench_close_to_beat_cycles,4
wcb,bench_merge_gbps,34.13
wcb,bench_release_gbps,34.13
wcb,bench_snoop_hit_cycles,3
wcb,bench_snoop_miss_cycles,3
wcb,cell_area_um2,9585.39
wcb,core_area_um2,21240.6
wcb,die_area_um2,22931
wcb,excepted_endpoints,428
wcb,exceptions,10
wcb,hold_slack_ns,0.00645
wcb,max_delays_ns,3.7
wcb,period_ns,0.9375
wcb,power_mw,47.4575
wcb,setup_slack_ns,0.006029
wcb,synth_cells,58601
wcb,timed_endpoints,54690
wcb,wire_length_um,436638
