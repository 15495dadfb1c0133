name,figure,value
whelk_bank,bench_cycles,3386
whelk_bank,bench_hit_sectors_per_cycle,2
whelk_bank,bench_load_hit_latency_cycles,10
whelk_bank,bench_workload_end_ns,2848
whelk_bank,bench_workload_start_ns,1028
whelk_bank,cell_area_um2,5886.08
whelk_bank,core_area_um2,18737.4
whelk_bank,die_area_um2,19367.1
whelk_bank,excepted_endpoints,0
whelk_bank,exceptions,9
whelk_bank,hold_slack_ns,0.004855
whelk_bank,period_ns,0.909
whelk_bank,power_mw,36.741
whelk_bank,setup_slack_ns,0.030805
whelk_bank,synth_cells,33684
whelk_bank,timed_endpoints,73751
whelk_bank,wire_length_um,350643
