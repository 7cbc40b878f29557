name,figure,value
mangabey_rop,bench_full_tile_evictions_per_kcycle,345
mangabey_rop,bench_merge_evictions_per_kcycle,504
mangabey_rop,bench_quads_per_kcycle,934
mangabey_rop,cell_area_um2,15168.9
mangabey_rop,core_area_um2,34545.7
mangabey_rop,die_area_um2,35245.8
mangabey_rop,excepted_endpoints,1444
mangabey_rop,exceptions,8
mangabey_rop,hold_slack_ns,0.006322
mangabey_rop,max_delays_ns,0.943
mangabey_rop,period_ns,0.943
mangabey_rop,power_mw,77.9346
mangabey_rop,setup_slack_ns,0.08007
mangabey_rop,synth_cells,61338
mangabey_rop,timed_endpoints,122757
mangabey_rop,wire_length_um,602290
