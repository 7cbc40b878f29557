name,figure,value
mangabey_rop,bench_full_tile_evictions_per_kcycle,345
mangabey_rop,bench_merge_evictions_per_kcycle,504
mangabey_rop,bench_quads_per_kcycle,826
mangabey_rop,cell_area_um2,14446.5
mangabey_rop,core_area_um2,34545.7
mangabey_rop,die_area_um2,35245.8
mangabey_rop,excepted_endpoints,1444
mangabey_rop,exceptions,8
mangabey_rop,hold_slack_ns,0.010279
mangabey_rop,max_delays_ns,0.943
mangabey_rop,period_ns,0.943
mangabey_rop,power_mw,80.2197
mangabey_rop,setup_slack_ns,0.132762
mangabey_rop,synth_cells,61715
mangabey_rop,timed_endpoints,122757
mangabey_rop,wire_length_um,601572
mangabey_rop_1200,bench_full_tile_evictions_per_kcycle,345
mangabey_rop_1200,bench_merge_evictions_per_kcycle,504
mangabey_rop_1200,bench_quads_per_kcycle,826
mangabey_rop_1200,cell_area_um2,14446.5
mangabey_rop_1200,core_area_um2,34545.7
mangabey_rop_1200,die_area_um2,35245.8
mangabey_rop_1200,excepted_endpoints,1444
mangabey_rop_1200,exceptions,8
mangabey_rop_1200,hold_slack_ns,0.010279
mangabey_rop_1200,max_delays_ns,0.833
mangabey_rop_1200,period_ns,0.833
mangabey_rop_1200,power_mw,90.7422
mangabey_rop_1200,setup_slack_ns,0.031324
mangabey_rop_1200,synth_cells,61715
mangabey_rop_1200,timed_endpoints,122757
mangabey_rop_1200,wire_length_um,601572
