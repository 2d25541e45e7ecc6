name,figure,value
bpc_cluster,bench_evals_per_cycle,64
bpc_cluster,bench_workload_end_ns,28407.5
bpc_cluster,bench_workload_start_ns,28152.5
bpc_cluster,cell_area_um2,1397.62
bpc_cluster,core_area_um2,196061
bpc_cluster,die_area_um2,200000
bpc_cluster,excepted_endpoints,38508
bpc_cluster,exceptions,18
bpc_cluster,hold_slack_ns,0.007106
bpc_cluster,max_delays_ns,1
bpc_cluster,multicycles,3
bpc_cluster,period_ns,1
bpc_cluster,power_mw,159.608
bpc_cluster,setup_slack_ns,0.052396
bpc_cluster,synth_cells,4231
bpc_cluster,timed_endpoints,45142
bpc_cluster,wire_length_um,929063
bpc_cluster_1200,bench_evals_per_cycle,64
bpc_cluster_1200,bench_workload_end_ns,28363.9
bpc_cluster_1200,bench_workload_start_ns,28151.3
bpc_cluster_1200,cell_area_um2,1460.71
bpc_cluster_1200,core_area_um2,196061
bpc_cluster_1200,die_area_um2,200000
bpc_cluster_1200,excepted_endpoints,38508
bpc_cluster_1200,exceptions,18
bpc_cluster_1200,hold_slack_ns,0.006857
bpc_cluster_1200,max_delays_ns,1.833
bpc_cluster_1200,multicycles,3
bpc_cluster_1200,period_ns,0.833
bpc_cluster_1200,power_mw,192.827
bpc_cluster_1200,setup_slack_ns,0.022638
bpc_cluster_1200,synth_cells,4190
bpc_cluster_1200,timed_endpoints,45142
bpc_cluster_1200,wire_length_um,947668
bpc_tile,bench_evals_per_cycle,64
bpc_tile,bench_workload_end_ns,28407.5
bpc_tile,bench_workload_start_ns,28152.5
bpc_tile,cell_area_um2,2816.99
bpc_tile,core_area_um2,4957.87
bpc_tile,die_area_um2,5274.72
bpc_tile,excepted_endpoints,0
bpc_tile,exceptions,2
bpc_tile,hold_slack_ns,0.011526
bpc_tile,period_ns,1
bpc_tile,power_mw,7.31714
bpc_tile,setup_slack_ns,0.15593
bpc_tile,synth_cells,18575
bpc_tile,timed_endpoints,10104
bpc_tile,wire_length_um,122899
bpc_tile_1200,bench_evals_per_cycle,64
bpc_tile_1200,bench_workload_end_ns,28363.9
bpc_tile_1200,bench_workload_start_ns,28151.3
bpc_tile_1200,cell_area_um2,2851.56
bpc_tile_1200,core_area_um2,4957.87
bpc_tile_1200,die_area_um2,5274.72
bpc_tile_1200,excepted_endpoints,0
bpc_tile_1200,exceptions,2
bpc_tile_1200,hold_slack_ns,0.014055
bpc_tile_1200,period_ns,0.833
bpc_tile_1200,power_mw,9.05815
bpc_tile_1200,setup_slack_ns,0.048058
bpc_tile_1200,synth_cells,19470
bpc_tile_1200,timed_endpoints,10104
bpc_tile_1200,wire_length_um,123877
