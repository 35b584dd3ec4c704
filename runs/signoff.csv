name,figure,value
lpm_slice,bench_cycles,20631
lpm_slice,bench_full_end_ns,19552.2
lpm_slice,bench_full_start_ns,17572.2
lpm_slice,bench_idle_end_ns,20612
lpm_slice,bench_idle_start_ns,19612
lpm_slice,bench_lookups_per_cycle,4
lpm_slice,cell_area_um2,1206.41
lpm_slice,core_area_um2,21315.1
lpm_slice,die_area_um2,22613.1
lpm_slice,excepted_endpoints,0
lpm_slice,exceptions,4
lpm_slice,hold_slack_ns,0.006057
lpm_slice,period_ns,1
lpm_slice,power_mw,31.0847
lpm_slice,setup_slack_ns,0.023212
lpm_slice,synth_cells,5892
lpm_slice,timed_endpoints,8063
lpm_slice,wire_length_um,106202
lpm_slice_1200,bench_cycles,25302
lpm_slice_1200,bench_full_end_ns,20202.2
lpm_slice_1200,bench_full_start_ns,18550.8
lpm_slice_1200,bench_idle_end_ns,21086
lpm_slice_1200,bench_idle_start_ns,20252
lpm_slice_1200,bench_lookups_per_cycle,4
lpm_slice_1200,cell_area_um2,1336.58
lpm_slice_1200,core_area_um2,21315.1
lpm_slice_1200,die_area_um2,22613.1
lpm_slice_1200,excepted_endpoints,0
lpm_slice_1200,exceptions,4
lpm_slice_1200,hold_slack_ns,0.00613
lpm_slice_1200,period_ns,0.833
lpm_slice_1200,power_mw,35.6431
lpm_slice_1200,setup_slack_ns,0.057972
lpm_slice_1200,synth_cells,6619
lpm_slice_1200,timed_endpoints,8339
lpm_slice_1200,wire_length_um,115188
lpm_slice_hash_select,bench_cycles,20631
lpm_slice_hash_select,bench_full_end_ns,19552.2
lpm_slice_hash_select,bench_full_start_ns,17572.2
lpm_slice_hash_select,bench_idle_end_ns,20612
lpm_slice_hash_select,bench_idle_start_ns,19612
lpm_slice_hash_select,bench_lookups_per_cycle,4
lpm_slice_hash_select,cell_area_um2,1411.65
lpm_slice_hash_select,core_area_um2,21315.1
lpm_slice_hash_select,die_area_um2,22613.1
lpm_slice_hash_select,excepted_endpoints,0
lpm_slice_hash_select,exceptions,4
lpm_slice_hash_select,hold_slack_ns,0.006152
lpm_slice_hash_select,period_ns,1
lpm_slice_hash_select,power_mw,31.2885
lpm_slice_hash_select,setup_slack_ns,0.007452
lpm_slice_hash_select,synth_cells,6650
lpm_slice_hash_select,timed_endpoints,8335
lpm_slice_hash_select,wire_length_um,154813
lpm_top,bench_cycles,20631
lpm_top,bench_full_end_ns,19552.2
lpm_top,bench_full_start_ns,17572.2
lpm_top,bench_idle_end_ns,20612
lpm_top,bench_idle_start_ns,19612
lpm_top,bench_lookups_per_cycle,4
lpm_top,cell_area_um2,2310.39
lpm_top,core_area_um2,105628
lpm_top,die_area_um2,107065
lpm_top,excepted_endpoints,2388
lpm_top,exceptions,24
lpm_top,hold_slack_ns,0.002528
lpm_top,max_delays_ns,1
lpm_top,period_ns,1
lpm_top,power_mw,127.743
lpm_top,setup_slack_ns,0.062486
lpm_top,synth_cells,7423
lpm_top,timed_endpoints,18400
lpm_top,wire_length_um,271628
lpm_top_1200,bench_cycles,25302
lpm_top_1200,bench_full_end_ns,20202.2
lpm_top_1200,bench_full_start_ns,18550.8
lpm_top_1200,bench_idle_end_ns,21086
lpm_top_1200,bench_idle_start_ns,20252
lpm_top_1200,bench_lookups_per_cycle,4
lpm_top_1200,cell_area_um2,2292.47
lpm_top_1200,core_area_um2,105628
lpm_top_1200,die_area_um2,107065
lpm_top_1200,excepted_endpoints,2392
lpm_top_1200,exceptions,28
lpm_top_1200,hold_slack_ns,0.003269
lpm_top_1200,max_delays_ns,0.833
lpm_top_1200,period_ns,0.833
lpm_top_1200,power_mw,146.493
lpm_top_1200,setup_slack_ns,0.013696
lpm_top_1200,synth_cells,7500
lpm_top_1200,timed_endpoints,18792
lpm_top_1200,wire_length_um,241190
lpm_top_hash_select,bench_cycles,20631
lpm_top_hash_select,bench_full_end_ns,19552.2
lpm_top_hash_select,bench_full_start_ns,17572.2
lpm_top_hash_select,bench_idle_end_ns,20612
lpm_top_hash_select,bench_idle_start_ns,19612
lpm_top_hash_select,bench_lookups_per_cycle,4
lpm_top_hash_select,cell_area_um2,2305.59
lpm_top_hash_select,core_area_um2,105628
lpm_top_hash_select,die_area_um2,107065
lpm_top_hash_select,excepted_endpoints,2388
lpm_top_hash_select,exceptions,24
lpm_top_hash_select,hold_slack_ns,0.003211
lpm_top_hash_select,max_delays_ns,1
lpm_top_hash_select,period_ns,1
lpm_top_hash_select,power_mw,128.541
lpm_top_hash_select,setup_slack_ns,0.062491
lpm_top_hash_select,synth_cells,7423
lpm_top_hash_select,timed_endpoints,18624
lpm_top_hash_select,wire_length_um,270225
lpm_top_write_keep,bench_cycles,20631
lpm_top_write_keep,bench_full_end_ns,19552.2
lpm_top_write_keep,bench_full_start_ns,17572.2
lpm_top_write_keep,bench_idle_end_ns,20612
lpm_top_write_keep,bench_idle_start_ns,19612
lpm_top_write_keep,bench_lookups_per_cycle,4
lpm_top_write_keep,cell_area_um2,2309.12
lpm_top_write_keep,core_area_um2,105628
lpm_top_write_keep,die_area_um2,107065
lpm_top_write_keep,excepted_endpoints,2392
lpm_top_write_keep,exceptions,28
lpm_top_write_keep,hold_slack_ns,0.003086
lpm_top_write_keep,max_delays_ns,1
lpm_top_write_keep,period_ns,1
lpm_top_write_keep,power_mw,128.557
lpm_top_write_keep,setup_slack_ns,0.041537
lpm_top_write_keep,synth_cells,7429
lpm_top_write_keep,timed_endpoints,18632
lpm_top_write_keep,wire_length_um,268577
