name,figure,value
qai_slice,bench_cycles,8460
qai_slice,bench_measure_end_ns,9190
qai_slice,bench_measure_start_ns,1190
qai_slice,bench_quad_attrs_clustered_per_kcycle,1371
qai_slice,bench_quad_attrs_n0_per_kcycle,1000
qai_slice,bench_quad_attrs_n7_per_kcycle,2000
qai_slice,bench_quad_attrs_per_kcycle,2000
qai_slice,bench_quad_attrs_sender_ahead_per_kcycle,2000
qai_slice,cell_area_um2,4654.52
qai_slice,core_area_um2,9915.38
qai_slice,die_area_um2,10794.4
qai_slice,excepted_endpoints,0
qai_slice,exceptions,1
qai_slice,hold_slack_ns,0.012549
qai_slice,period_ns,1.25
qai_slice,power_mw,28.5655
qai_slice,setup_slack_ns,0.059715
qai_slice,synth_cells,24927
qai_slice,timed_endpoints,27676
qai_slice,wire_length_um,127239
qai_top,bench_cycles,8460
qai_top,bench_measure_end_ns,9190
qai_top,bench_measure_start_ns,1190
qai_top,bench_quad_attrs_clustered_per_kcycle,1371
qai_top,bench_quad_attrs_n0_per_kcycle,1000
qai_top,bench_quad_attrs_n7_per_kcycle,2000
qai_top,bench_quad_attrs_per_kcycle,2000
qai_top,bench_quad_attrs_sender_ahead_per_kcycle,2000
qai_top,cell_area_um2,4134.38
qai_top,core_area_um2,131990
qai_top,die_area_um2,135302
qai_top,excepted_endpoints,1032
qai_top,exceptions,13
qai_top,hold_slack_ns,0.008067
qai_top,max_delays_ns,8.13935
qai_top,period_ns,1.25
qai_top,power_mw,247.284
qai_top,setup_slack_ns,0.103446
qai_top,synth_cells,15568
qai_top,timed_endpoints,31218
qai_top,wire_length_um,850046
