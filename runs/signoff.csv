name,figure,value
dpc_cluster,bench_lanes,4
dpc_cluster,bench_products_per_cycle,32
dpc_cluster,bench_workload_end_ns,4338.43
dpc_cluster,bench_workload_start_ns,1775.87
dpc_cluster,cell_area_um2,7318.24
dpc_cluster,core_area_um2,16262.5
dpc_cluster,die_area_um2,24805.6
dpc_cluster,excepted_endpoints,310
dpc_cluster,exceptions,10
dpc_cluster,hold_slack_ns,0.00937
dpc_cluster,lane_products_per_cycle,8
dpc_cluster,max_delays_ns,0.909
dpc_cluster,period_ns,0.909
dpc_cluster,power_mw,62.6123
dpc_cluster,setup_slack_ns,0.011259
dpc_cluster,synth_cells,47672
dpc_cluster,timed_endpoints,29608
dpc_cluster,wire_length_um,507162
dpc_cluster_1g2,bench_lanes,4
dpc_cluster_1g2,bench_products_per_cycle,32
dpc_cluster_1g2,bench_workload_end_ns,3984.43
dpc_cluster_1g2,bench_workload_start_ns,1635.89
dpc_cluster_1g2,cell_area_um2,7551.4
dpc_cluster_1g2,core_area_um2,16262.5
dpc_cluster_1g2,die_area_um2,24805.6
dpc_cluster_1g2,excepted_endpoints,378
dpc_cluster_1g2,exceptions,10
dpc_cluster_1g2,hold_slack_ns,0.010292
dpc_cluster_1g2,lane_products_per_cycle,8
dpc_cluster_1g2,max_delays_ns,0.833
dpc_cluster_1g2,period_ns,0.833
dpc_cluster_1g2,power_mw,70.9383
dpc_cluster_1g2,setup_slack_ns,0.002439
dpc_cluster_1g2,synth_cells,48501
dpc_cluster_1g2,timed_endpoints,29813
dpc_cluster_1g2,wire_length_um,517827
dpc_cluster_dense,bench_lanes,4
dpc_cluster_dense,bench_products_per_cycle,32
dpc_cluster_dense,bench_workload_end_ns,4338.43
dpc_cluster_dense,bench_workload_start_ns,1775.87
dpc_cluster_dense,cell_area_um2,7418.57
dpc_cluster_dense,core_area_um2,13478.8
dpc_cluster_dense,die_area_um2,21408.5
dpc_cluster_dense,die_aspect,1.4
dpc_cluster_dense,excepted_endpoints,374
dpc_cluster_dense,exceptions,10
dpc_cluster_dense,hold_slack_ns,0.00038
dpc_cluster_dense,lane_products_per_cycle,8
dpc_cluster_dense,max_delays_ns,0.909
dpc_cluster_dense,period_ns,0.909
dpc_cluster_dense,power_mw,64.5159
dpc_cluster_dense,setup_slack_ns,0.02477
dpc_cluster_dense,synth_cells,48172
dpc_cluster_dense,timed_endpoints,29736
dpc_cluster_dense,wire_length_um,468207
dpc_cluster_eco,bench_lanes,4
dpc_cluster_eco,bench_products_per_cycle,32
dpc_cluster_eco,bench_workload_end_ns,4338.43
dpc_cluster_eco,bench_workload_start_ns,1775.87
dpc_cluster_eco,cell_area_um2,7347.31
dpc_cluster_eco,core_area_um2,16262.5
dpc_cluster_eco,die_area_um2,24805.6
dpc_cluster_eco,excepted_endpoints,378
dpc_cluster_eco,exceptions,10
dpc_cluster_eco,hold_slack_ns,0.00937
dpc_cluster_eco,lane_products_per_cycle,8
dpc_cluster_eco,max_delays_ns,0.909
dpc_cluster_eco,period_ns,0.909
dpc_cluster_eco,power_mw,62.7122
dpc_cluster_eco,setup_slack_ns,0.011805
dpc_cluster_eco,synth_cells,47825
dpc_cluster_eco,timed_endpoints,29738
dpc_cluster_eco,wire_length_um,510541
dpc_cluster_r12,bench_lanes,4
dpc_cluster_r12,bench_products_per_cycle,32
dpc_cluster_r12,bench_workload_end_ns,4338.43
dpc_cluster_r12,bench_workload_start_ns,1775.87
dpc_cluster_r12,cell_area_um2,7445.29
dpc_cluster_r12,core_area_um2,16262.5
dpc_cluster_r12,die_area_um2,24805.6
dpc_cluster_r12,excepted_endpoints,378
dpc_cluster_r12,exceptions,10
dpc_cluster_r12,hold_slack_ns,0.009369
dpc_cluster_r12,lane_products_per_cycle,8
dpc_cluster_r12,max_delays_ns,0.909
dpc_cluster_r12,period_ns,0.909
dpc_cluster_r12,power_mw,62.7166
dpc_cluster_r12,setup_slack_ns,0.012777
dpc_cluster_r12,synth_cells,47825
dpc_cluster_r12,timed_endpoints,29738
dpc_cluster_r12,wire_length_um,511187
dpc_cluster_r13,bench_lanes,4
dpc_cluster_r13,bench_products_per_cycle,32
dpc_cluster_r13,bench_workload_end_ns,4338.43
dpc_cluster_r13,bench_workload_start_ns,1775.87
dpc_cluster_r13,cell_area_um2,7445.29
dpc_cluster_r13,core_area_um2,16262.5
dpc_cluster_r13,die_area_um2,24805.6
dpc_cluster_r13,excepted_endpoints,378
dpc_cluster_r13,exceptions,10
dpc_cluster_r13,hold_slack_ns,0.009369
dpc_cluster_r13,lane_products_per_cycle,8
dpc_cluster_r13,max_delays_ns,0.909
dpc_cluster_r13,period_ns,0.909
dpc_cluster_r13,power_mw,62.7167
dpc_cluster_r13,setup_slack_ns,0.012362
dpc_cluster_r13,synth_cells,47825
dpc_cluster_r13,timed_endpoints,29738
dpc_cluster_r13,wire_length_um,511272
dpc_cluster_r14,bench_lanes,4
dpc_cluster_r14,bench_products_per_cycle,32
dpc_cluster_r14,bench_workload_end_ns,4338.43
dpc_cluster_r14,bench_workload_start_ns,1775.87
dpc_cluster_r14,cell_area_um2,7543.84
dpc_cluster_r14,core_area_um2,16262.5
dpc_cluster_r14,die_area_um2,24805.6
dpc_cluster_r14,excepted_endpoints,374
dpc_cluster_r14,exceptions,10
dpc_cluster_r14,hold_slack_ns,0.008809
dpc_cluster_r14,lane_products_per_cycle,8
dpc_cluster_r14,max_delays_ns,0.909
dpc_cluster_r14,period_ns,0.909
dpc_cluster_r14,power_mw,63.0323
dpc_cluster_r14,setup_slack_ns,0.011696
dpc_cluster_r14,synth_cells,47842
dpc_cluster_r14,timed_endpoints,29740
dpc_cluster_r14,wire_length_um,545863
dpc_cluster_r31,bench_lanes,4
dpc_cluster_r31,bench_products_per_cycle,32
dpc_cluster_r31,bench_workload_end_ns,4338.43
dpc_cluster_r31,bench_workload_start_ns,1775.87
dpc_cluster_r31,cell_area_um2,7441.25
dpc_cluster_r31,core_area_um2,13478.8
dpc_cluster_r31,die_area_um2,21408.5
dpc_cluster_r31,die_aspect,1.4
dpc_cluster_r31,excepted_endpoints,374
dpc_cluster_r31,exceptions,10
dpc_cluster_r31,hold_slack_ns,0.010643
dpc_cluster_r31,lane_products_per_cycle,8
dpc_cluster_r31,max_delays_ns,0.909
dpc_cluster_r31,period_ns,0.909
dpc_cluster_r31,power_mw,64.6501
dpc_cluster_r31,setup_slack_ns,0.01468
dpc_cluster_r31,synth_cells,48172
dpc_cluster_r31,timed_endpoints,29736
dpc_cluster_r31,wire_length_um,468592
dpc_cluster_r32,bench_lanes,4
dpc_cluster_r32,bench_products_per_cycle,32
dpc_cluster_r32,bench_workload_end_ns,4338.43
dpc_cluster_r32,bench_workload_start_ns,1775.87
dpc_cluster_r32,cell_area_um2,7324.34
dpc_cluster_r32,core_area_um2,13478.8
dpc_cluster_r32,die_area_um2,21408.5
dpc_cluster_r32,die_aspect,1.4
dpc_cluster_r32,excepted_endpoints,374
dpc_cluster_r32,exceptions,10
dpc_cluster_r32,hold_slack_ns,0.009669
dpc_cluster_r32,lane_products_per_cycle,8
dpc_cluster_r32,max_delays_ns,0.909
dpc_cluster_r32,period_ns,0.909
dpc_cluster_r32,power_mw,61.5689
dpc_cluster_r32,setup_slack_ns,0.025738
dpc_cluster_r32,synth_cells,44735
dpc_cluster_r32,timed_endpoints,30122
dpc_cluster_r32,wire_length_um,474127
