name,figure,value
gec_slice,bench_close_beats_per_kcycle,1000
gec_slice,bench_close_latency_cycles,6
gec_slice,bench_cycles,6189
gec_slice,bench_update_beats_per_kcycle,1000
gec_slice,bench_workload_end_ns,6122
gec_slice,bench_workload_start_ns,458
gec_slice,cell_area_um2,2712.68
gec_slice,core_area_um2,8920.04
gec_slice,die_area_um2,9334.12
gec_slice,excepted_endpoints,0
gec_slice,exceptions,2
gec_slice,hold_slack_ns,0.00375
gec_slice,period_ns,1
gec_slice,power_mw,25.1768
gec_slice,setup_slack_ns,0.203322
gec_slice,synth_cells,14165
gec_slice,timed_endpoints,14776
gec_slice,wire_length_um,143141
gec_slice_1200,bench_close_beats_per_kcycle,1000
gec_slice_1200,bench_close_latency_cycles,6
gec_slice_1200,bench_cycles,6189
gec_slice_1200,bench_update_beats_per_kcycle,1000
gec_slice_1200,bench_workload_end_ns,5094
gec_slice_1200,bench_workload_start_ns,381
gec_slice_1200,cell_area_um2,2712.68
gec_slice_1200,core_area_um2,8920.04
gec_slice_1200,die_area_um2,9334.12
gec_slice_1200,excepted_endpoints,0
gec_slice_1200,exceptions,2
gec_slice_1200,hold_slack_ns,0.00375
gec_slice_1200,period_ns,0.832
gec_slice_1200,power_mw,30.2288
gec_slice_1200,setup_slack_ns,0.035322
gec_slice_1200,synth_cells,14165
gec_slice_1200,timed_endpoints,14776
gec_slice_1200,wire_length_um,143141
gec_top,bench_close_beats_per_kcycle,1000
gec_top,bench_close_latency_cycles,6
gec_top,bench_cycles,6189
gec_top,bench_update_beats_per_kcycle,1000
gec_top,bench_workload_end_ns,6122
gec_top,bench_workload_start_ns,458
gec_top,cell_area_um2,5361.87
gec_top,core_area_um2,14925
gec_top,die_area_um2,105340
gec_top,excepted_endpoints,412
gec_top,exceptions,10
gec_top,hold_slack_ns,0.004456
gec_top,max_delays_ns,1
gec_top,period_ns,1
gec_top,power_mw,219.122
gec_top,setup_slack_ns,0.179862
gec_top,synth_cells,24476
gec_top,timed_endpoints,39240
gec_top,wire_length_um,510071
gec_top_1200,bench_close_beats_per_kcycle,1000
gec_top_1200,bench_close_latency_cycles,6
gec_top_1200,bench_cycles,6189
gec_top_1200,bench_update_beats_per_kcycle,1000
gec_top_1200,bench_workload_end_ns,5094
gec_top_1200,bench_workload_start_ns,381
gec_top_1200,cell_area_um2,5361.87
gec_top_1200,core_area_um2,14925
gec_top_1200,die_area_um2,105340
gec_top_1200,excepted_endpoints,412
gec_top_1200,exceptions,10
gec_top_1200,hold_slack_ns,0.004456
gec_top_1200,max_delays_ns,0.832
gec_top_1200,period_ns,0.832
gec_top_1200,power_mw,263.1
gec_top_1200,setup_slack_ns,0.011862
gec_top_1200,synth_cells,24476
gec_top_1200,timed_endpoints,39240
gec_top_1200,wire_length_um,510071
gec_top_eco2,bench_close_beats_per_kcycle,1000
gec_top_eco2,bench_close_latency_cycles,6
gec_top_eco2,bench_cycles,6121
gec_top_eco2,bench_update_beats_per_kcycle,1000
gec_top_eco2,bench_workload_end_ns,6054
gec_top_eco2,bench_workload_start_ns,390
gec_top_eco2,cell_area_um2,5132.19
gec_top_eco2,core_area_um2,14925
gec_top_eco2,die_area_um2,105340
gec_top_eco2,excepted_endpoints,412
gec_top_eco2,exceptions,10
gec_top_eco2,hold_slack_ns,0.003093
gec_top_eco2,max_delays_ns,1
gec_top_eco2,period_ns,1
gec_top_eco2,power_mw,217.235
gec_top_eco2,setup_slack_ns,0.071889
gec_top_eco2,synth_cells,23230
gec_top_eco2,timed_endpoints,39242
gec_top_eco2,wire_length_um,494141
