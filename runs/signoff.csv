name,figure,value
whelk_bank,bench_cycles,6236
whelk_bank,bench_hit_sectors_per_cycle,2
whelk_bank,bench_load_hit_latency_cycles,10
whelk_bank,bench_miss_bytes_per_cycle,8
whelk_bank,bench_miss_bytes_per_cycle_shared,8
whelk_bank,bench_miss_latency_cycles,56
whelk_bank,bench_miss_round_trip_cycles,46
whelk_bank,bench_stream_hit_sectors_per_cycle,2
whelk_bank,bench_workload_end_ns,2833
whelk_bank,bench_workload_start_ns,1013
whelk_bank,cell_area_um2,6539.71
whelk_bank,core_area_um2,19545.5
whelk_bank,die_area_um2,20191.2
whelk_bank,excepted_endpoints,0
whelk_bank,exceptions,9
whelk_bank,hold_slack_ns,0.009575
whelk_bank,period_ns,0.909
whelk_bank,power_mw,38.9663
whelk_bank,setup_slack_ns,0.046744
whelk_bank,synth_cells,36560
whelk_bank,timed_endpoints,81783
whelk_bank,wire_length_um,368334
whelk_bank_eco,bench_cycles,48801
whelk_bank_eco,bench_hit_sectors_per_cycle,2
whelk_bank_eco,bench_load_hit_latency_cycles,10
whelk_bank_eco,bench_miss_bytes_per_cycle,8
whelk_bank_eco,bench_miss_bytes_per_cycle_shared,8
whelk_bank_eco,bench_miss_latency_cycles,56
whelk_bank_eco,bench_miss_round_trip_cycles,46
whelk_bank_eco,bench_miss_share_misses_kept,1
whelk_bank_eco,bench_miss_share_stores_low,0.5
whelk_bank_eco,bench_store_sectors_per_cycle_1_banks,1
whelk_bank_eco,bench_store_sectors_per_cycle_2_banks,1
whelk_bank_eco,bench_store_sectors_per_cycle_3_banks,1
whelk_bank_eco,bench_store_sectors_per_cycle_4_banks,1
whelk_bank_eco,bench_store_sectors_per_cycle_bank0_shared_with_bank7,1
whelk_bank_eco,bench_store_sectors_per_cycle_random_banks,1
whelk_bank_eco,bench_store_sectors_per_cycle_random_halves,0.994
whelk_bank_eco,bench_stream_0_4_end_ns,4307
whelk_bank_eco,bench_stream_0_4_start_ns,3215
whelk_bank_eco,bench_stream_1_5_end_ns,5612
whelk_bank_eco,bench_stream_1_5_start_ns,4520
whelk_bank_eco,bench_stream_hit_sectors_per_cycle,2
whelk_bank_eco,bench_workload_end_ns,2821
whelk_bank_eco,bench_workload_start_ns,1001
whelk_bank_eco,cell_area_um2,6600.26
whelk_bank_eco,core_area_um2,19545.5
whelk_bank_eco,die_area_um2,20191.2
whelk_bank_eco,excepted_endpoints,0
whelk_bank_eco,exceptions,9
whelk_bank_eco,hold_slack_ns,0.009795
whelk_bank_eco,period_ns,0.909
whelk_bank_eco,power_mw,44.5967
whelk_bank_eco,setup_slack_ns,0.019223
whelk_bank_eco,synth_cells,37868
whelk_bank_eco,timed_endpoints,81831
whelk_bank_eco,wire_length_um,388620
whelk_l1d,bench_cycles,6236
whelk_l1d,bench_hit_sectors_per_cycle,2
whelk_l1d,bench_load_hit_latency_cycles,10
whelk_l1d,bench_miss_bytes_per_cycle,8
whelk_l1d,bench_miss_bytes_per_cycle_shared,8
whelk_l1d,bench_miss_latency_cycles,56
whelk_l1d,bench_miss_round_trip_cycles,46
whelk_l1d,bench_stream_hit_sectors_per_cycle,2
whelk_l1d,bench_workload_end_ns,2833
whelk_l1d,bench_workload_start_ns,1013
whelk_l1d,cell_area_um2,13695.6
whelk_l1d,core_area_um2,260919
whelk_l1d,die_area_um2,262110
whelk_l1d,excepted_endpoints,12332
whelk_l1d,exceptions,25
whelk_l1d,hold_slack_ns,0.018189
whelk_l1d,max_delays_ns,10.909
whelk_l1d,period_ns,0.909
whelk_l1d,power_mw,396.448
whelk_l1d,setup_slack_ns,0.003976
whelk_l1d,synth_cells,63631
whelk_l1d,timed_endpoints,161308
whelk_l1d,wire_length_um,2.36948e+06
whelk_l1d_eco,bench_cycles,48801
whelk_l1d_eco,bench_hit_sectors_per_cycle,2
whelk_l1d_eco,bench_load_hit_latency_cycles,10
whelk_l1d_eco,bench_miss_bytes_per_cycle,8
whelk_l1d_eco,bench_miss_bytes_per_cycle_shared,8
whelk_l1d_eco,bench_miss_latency_cycles,56
whelk_l1d_eco,bench_miss_round_trip_cycles,46
whelk_l1d_eco,bench_miss_share_misses_kept,1
whelk_l1d_eco,bench_miss_share_stores_low,0.5
whelk_l1d_eco,bench_store_sectors_per_cycle_1_banks,1
whelk_l1d_eco,bench_store_sectors_per_cycle_2_banks,1
whelk_l1d_eco,bench_store_sectors_per_cycle_3_banks,1
whelk_l1d_eco,bench_store_sectors_per_cycle_4_banks,1
whelk_l1d_eco,bench_store_sectors_per_cycle_bank0_shared_with_bank7,1
whelk_l1d_eco,bench_store_sectors_per_cycle_random_banks,1
whelk_l1d_eco,bench_store_sectors_per_cycle_random_halves,0.994
whelk_l1d_eco,bench_stream_0_4_end_ns,4307
whelk_l1d_eco,bench_stream_0_4_start_ns,3215
whelk_l1d_eco,bench_stream_1_5_end_ns,5612
whelk_l1d_eco,bench_stream_1_5_start_ns,4520
whelk_l1d_eco,bench_stream_hit_sectors_per_cycle,2
whelk_l1d_eco,bench_workload_end_ns,2821
whelk_l1d_eco,bench_workload_start_ns,1001
whelk_l1d_eco,cell_area_um2,15525
whelk_l1d_eco,core_area_um2,260919
whelk_l1d_eco,die_area_um2,262110
whelk_l1d_eco,excepted_endpoints,12332
whelk_l1d_eco,exceptions,25
whelk_l1d_eco,hold_slack_ns,0.017779
whelk_l1d_eco,max_delays_ns,10.909
whelk_l1d_eco,period_ns,0.909
whelk_l1d_eco,power_mw,446.912
whelk_l1d_eco,setup_slack_ns,0.009904
whelk_l1d_eco,synth_cells,73889
whelk_l1d_eco,timed_endpoints,184192
whelk_l1d_eco,wire_length_um,2.39562e+06
