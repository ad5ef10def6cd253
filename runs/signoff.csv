name,figure,value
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
