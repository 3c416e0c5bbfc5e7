name,figure,value
knn_engine,bench_build_points_per_cycle,1
knn_engine,bench_cycles,59732
knn_engine,bench_stream_points_per_cycle,1
knn_engine,cell_area_um2,2076.12
knn_engine,core_area_um2,12416.9
knn_engine,die_area_um2,84593.9
knn_engine,excepted_endpoints,2272
knn_engine,exceptions,11
knn_engine,hold_slack_ns,0.009061
knn_engine,max_delays_ns,17
knn_engine,period_ns,1.25
knn_engine,power_mw,236.649
knn_engine,setup_slack_ns,0.108078
knn_engine,synth_cells,8282
knn_engine,timed_endpoints,17359
knn_engine,wire_length_um,191496
knn_engine_eco,bench_build_points_per_cycle,1
knn_engine_eco,bench_cycles,60692
knn_engine_eco,bench_stream_points_per_cycle,1
knn_engine_eco,cell_area_um2,2113.14
knn_engine_eco,core_area_um2,12416.9
knn_engine_eco,die_area_um2,84593.9
knn_engine_eco,excepted_endpoints,2528
knn_engine_eco,exceptions,11
knn_engine_eco,hold_slack_ns,0.009058
knn_engine_eco,max_delays_ns,17
knn_engine_eco,period_ns,1.25
knn_engine_eco,power_mw,236.63
knn_engine_eco,setup_slack_ns,0.108542
knn_engine_eco,synth_cells,8491
knn_engine_eco,timed_endpoints,17551
knn_engine_eco,wire_length_um,193773
knn_engine_eco13,bench_build_points_per_cycle,1
knn_engine_eco13,bench_cycles,60692
knn_engine_eco13,bench_stream_points_per_cycle,1
knn_engine_eco13,cell_area_um2,2117.03
knn_engine_eco13,core_area_um2,12416.9
knn_engine_eco13,die_area_um2,84593.9
knn_engine_eco13,excepted_endpoints,2598
knn_engine_eco13,exceptions,11
knn_engine_eco13,hold_slack_ns,0.009059
knn_engine_eco13,max_delays_ns,17
knn_engine_eco13,period_ns,1.25
knn_engine_eco13,power_mw,236.632
knn_engine_eco13,setup_slack_ns,0.108537
knn_engine_eco13,synth_cells,8481
knn_engine_eco13,timed_endpoints,17553
knn_engine_eco13,wire_length_um,194421
knn_search,bench_build_points_per_cycle,1
knn_search,bench_cycles,60692
knn_search,bench_stream_points_per_cycle,1
knn_search,cell_area_um2,4243.89
knn_search,core_area_um2,15957.5
knn_search,die_area_um2,16507.9
knn_search,excepted_endpoints,0
knn_search,exceptions,1
knn_search,hold_slack_ns,0.010276
knn_search,period_ns,1.25
knn_search,power_mw,48.6859
knn_search,setup_slack_ns,0.065462
knn_search,synth_cells,25232
knn_search,timed_endpoints,24538
knn_search,wire_length_um,175168
