name,figure,value
vtx,bench_cycles,260460
vtx,bench_db_to_ar_cycles,6
vtx,bench_merge_bytes_per_cycle,47.444
vtx,bench_merge_ideal_bytes_per_cycle,47.262
vtx,bench_stream_bytes_per_cycle,38.55
vtx,bench_sustain_end_ns,149892
vtx,bench_sustain_start_ns,142606
vtx,cell_area_um2,23752.5
vtx,core_area_um2,72669.6
vtx,die_area_um2,75163.4
vtx,excepted_endpoints,107010
vtx,exceptions,15
vtx,hold_slack_ns,0.006235
vtx,max_delays_ns,10.714
vtx,merge_efficiency,1.00385
vtx,period_ns,0.714
vtx,power_mw,130.038
vtx,setup_slack_ns,0.015238
vtx,synth_cells,122944
vtx,timed_endpoints,186922
vtx,wire_length_um,1.44223e+06
vtx4,bench_cycles,401104
vtx4,bench_db_to_ar_cycles,6
vtx4,bench_full_ring_bytes_per_cycle,43
vtx4,bench_merge_bytes_per_cycle,62.5
vtx4,bench_merge_ideal_bytes_per_cycle,62.5
vtx4,bench_spread_bytes_per_cycle,43.54
vtx4,bench_stream_bytes_per_cycle,43
vtx4,bench_sustain_end_ns,148639
vtx4,bench_sustain_start_ns,142191
vtx4,cell_area_um2,28451.3
vtx4,core_area_um2,82448.2
vtx4,die_area_um2,85102.9
vtx4,excepted_endpoints,126932
vtx4,exceptions,15
vtx4,hold_slack_ns,0.005982
vtx4,max_delays_ns,10.714
vtx4,merge_efficiency,1
vtx4,period_ns,0.714
vtx4,power_mw,157.339
vtx4,setup_slack_ns,0.021704
vtx4,synth_cells,149048
vtx4,timed_endpoints,221700
vtx4,wire_length_um,1.63946e+06
vtx4_eco1,bench_cycles,260550
vtx4_eco1,bench_db_to_ar_cycles,6
vtx4_eco1,bench_merge_bytes_per_cycle,62.5
vtx4_eco1,bench_merge_ideal_bytes_per_cycle,62.5
vtx4_eco1,bench_stream_bytes_per_cycle,42.3
vtx4_eco1,bench_sustain_end_ns,148914
vtx4_eco1,bench_sustain_start_ns,142283
vtx4_eco1,cell_area_um2,27332
vtx4_eco1,core_area_um2,82448.2
vtx4_eco1,die_area_um2,85102.9
vtx4_eco1,excepted_endpoints,123645
vtx4_eco1,exceptions,15
vtx4_eco1,hold_slack_ns,0.00606
vtx4_eco1,max_delays_ns,10.714
vtx4_eco1,merge_efficiency,1
vtx4_eco1,period_ns,0.714
vtx4_eco1,power_mw,151.237
vtx4_eco1,setup_slack_ns,0.009756
vtx4_eco1,synth_cells,139978
vtx4_eco1,timed_endpoints,216247
vtx4_eco1,wire_length_um,1.67276e+06
