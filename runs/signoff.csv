name,figure,value
smx_tile,bench_backward_pairs_per_cycle,8
smx_tile,bench_gradient_pairs_per_cycle,8
smx_tile,bench_latency_max_cycles,20
smx_tile,bench_latency_min_cycles,20
smx_tile,bench_normalize_elements_per_cycle,16
smx_tile,bench_pass_switch_cycles,93
smx_tile,bench_stats_elements_per_cycle,16
smx_tile,bench_workload_end_ns,3215.7
smx_tile,bench_workload_start_ns,91.9
smx_tile,cell_area_um2,12248.5
smx_tile,core_area_um2,27044.5
smx_tile,die_area_um2,27830.5
smx_tile,excepted_endpoints,0
smx_tile,exceptions,2
smx_tile,hold_slack_ns,-0.131152
smx_tile,period_ns,0.888
smx_tile,power_mw,46.9636
smx_tile,setup_slack_ns,-0.436612
smx_tile,synth_cells,70082
smx_tile,timed_endpoints,48740
smx_tile,wire_length_um,852706
