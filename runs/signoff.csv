name,figure,value
wcb,bench_close_to_beat_cycles,4
wcb,bench_merge_gbps,34.13
wcb,bench_release_gbps,34.13
wcb,bench_snoop_hit_cycles,3
wcb,bench_snoop_miss_cycles,3
wcb,cell_area_um2,9641.39
wcb,core_area_um2,21240.6
wcb,die_area_um2,22931
wcb,excepted_endpoints,428
wcb,exceptions,10
wcb,hold_slack_ns,0.002853
wcb,max_delays_ns,3.7
wcb,period_ns,0.9375
wcb,power_mw,42.665
wcb,setup_slack_ns,0.005143
wcb,synth_cells,58666
wcb,timed_endpoints,54702
wcb,wire_length_um,439541
wcb_eco1,bench_close_to_beat_cycles,4
wcb_eco1,bench_merge_gbps,34.13
wcb_eco1,bench_release_gbps,34.13
wcb_eco1,bench_snoop_hit_cycles,3
wcb_eco1,bench_snoop_miss_cycles,3
wcb_eco1,cell_area_um2,9588.67
wcb_eco1,core_area_um2,21240.6
wcb_eco1,die_area_um2,22931
wcb_eco1,excepted_endpoints,428
wcb_eco1,exceptions,10
wcb_eco1,hold_slack_ns,0.006911
wcb_eco1,max_delays_ns,3.7
wcb_eco1,period_ns,0.9375
wcb_eco1,power_mw,47.5031
wcb_eco1,setup_slack_ns,0.005173
wcb_eco1,synth_cells,58481
wcb_eco1,timed_endpoints,54702
wcb_eco1,wire_length_um,437236
wcb_eco2,bench_close_to_beat_cycles,4
wcb_eco2,bench_merge_gbps,34.13
wcb_eco2,bench_release_gbps,34.13
wcb_eco2,bench_snoop_hit_cycles,3
wcb_eco2,bench_snoop_miss_cycles,3
wcb_eco2,cell_area_um2,9704.14
wcb_eco2,core_area_um2,21240.6
wcb_eco2,die_area_um2,22931
wcb_eco2,excepted_endpoints,428
wcb_eco2,exceptions,10
wcb_eco2,hold_slack_ns,0.006689
wcb_eco2,max_delays_ns,3.7
wcb_eco2,period_ns,0.9375
wcb_eco2,power_mw,47.5052
wcb_eco2,setup_slack_ns,0.005503
wcb_eco2,synth_cells,58481
wcb_eco2,timed_endpoints,54702
wcb_eco2,wire_length_um,437903
