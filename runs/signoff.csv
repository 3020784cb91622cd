name,figure,value
scu_slice,bench_activity_end_ns,4288
scu_slice,bench_activity_start_ns,1463
scu_slice,bench_input_beats_per_kcycle,1000
scu_slice,bench_one_per_bucket_beats_per_kcycle,1000
scu_slice,bench_partial_beats_per_kcycle,1000
scu_slice,bench_single_bucket_beats_per_kcycle,1000
scu_slice,cell_area_um2,18283.5
scu_slice,core_area_um2,41478.4
scu_slice,die_area_um2,42382.7
scu_slice,excepted_endpoints,0
scu_slice,exceptions,2
scu_slice,hold_slack_ns,0.001839
scu_slice,period_ns,0.689655
scu_slice,power_mw,121.196
scu_slice,setup_slack_ns,0.016856
scu_slice,synth_cells,80043
scu_slice,timed_endpoints,115526
scu_slice,wire_length_um,1.32518e+06
scu_top,bench_activity_end_ns,4288
scu_top,bench_activity_start_ns,1463
scu_top,bench_input_beats_per_kcycle,1000
scu_top,bench_one_per_bucket_beats_per_kcycle,1000
scu_top,bench_partial_beats_per_kcycle,1000
scu_top,bench_single_bucket_beats_per_kcycle,1000
scu_top,cell_area_um2,28698.9
scu_top,core_area_um2,316108
scu_top,die_area_um2,316942
scu_top,hold_slack_ns,0.005098
scu_top,period_ns,0.689655
scu_top,power_mw,604.308
scu_top,setup_slack_ns,0.00765
scu_top,synth_cells,95290
scu_top,wire_length_um,3.39353e+06
