name,figure,value
cpr_group,bench_latency_cycles,240
cpr_group,bench_load_end_ns,4926
cpr_group,bench_load_start_ns,835
cpr_group,bench_symbols_per_cycle,16
cpr_group,cell_area_um2,2356.73
cpr_group,core_area_um2,75246.3
cpr_group,die_area_um2,76424.9
cpr_group,excepted_endpoints,478
cpr_group,exceptions,10
cpr_group,hold_slack_ns,0.004927
cpr_group,max_delays_ns,0.888
cpr_group,period_ns,0.888
cpr_group,power_mw,141.661
cpr_group,setup_slack_ns,0.0159
cpr_group,synth_cells,11426
cpr_group,timed_endpoints,12574
cpr_group,wire_length_um,329245
cpr_group_south,bench_latency_cycles,240
cpr_group_south,bench_load_end_ns,4926
cpr_group_south,bench_load_start_ns,835
cpr_group_south,bench_symbols_per_cycle,16
cpr_group_south,cell_area_um2,2356.78
cpr_group_south,core_area_um2,75246.3
cpr_group_south,die_area_um2,76424.9
cpr_group_south,excepted_endpoints,478
cpr_group_south,exceptions,10
cpr_group_south,hold_slack_ns,0.005255
cpr_group_south,max_delays_ns,0.888
cpr_group_south,period_ns,0.888
cpr_group_south,power_mw,143.369
cpr_group_south,setup_slack_ns,0.015491
cpr_group_south,synth_cells,11426
cpr_group_south,timed_endpoints,12574
cpr_group_south,wire_length_um,433570
cpr_subcarrier,bench_latency_cycles,240
cpr_subcarrier,bench_load_end_ns,4926
cpr_subcarrier,bench_load_start_ns,835
cpr_subcarrier,bench_symbols_per_cycle,16
cpr_subcarrier,cell_area_um2,3979.98
cpr_subcarrier,core_area_um2,12029.7
cpr_subcarrier,die_area_um2,12516.9
cpr_subcarrier,excepted_endpoints,0
cpr_subcarrier,exceptions,2
cpr_subcarrier,hold_slack_ns,0.004192
cpr_subcarrier,period_ns,0.888
cpr_subcarrier,power_mw,30.8188
cpr_subcarrier,setup_slack_ns,0.039393
cpr_subcarrier,synth_cells,29632
cpr_subcarrier,timed_endpoints,12882
cpr_subcarrier,wire_length_um,148920
