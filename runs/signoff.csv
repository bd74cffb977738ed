name,figure,value
fomalhaut_icp,bench_cycles,26058
fomalhaut_icp,bench_lane_cycles_per_query,36.07
fomalhaut_icp,bench_mapA_lane_cycles_per_query,36.77
fomalhaut_icp,bench_mapC_lane_cycles_per_query,35.37
fomalhaut_icp,bench_queries,2890
fomalhaut_icp,cell_area_um2,14161.7
fomalhaut_icp,core_area_um2,57719.8
fomalhaut_icp,die_area_um2,59750.7
fomalhaut_icp,excepted_endpoints,3564
fomalhaut_icp,exceptions,27
fomalhaut_icp,hold_slack_ns,0.007157
fomalhaut_icp,max_delays_ns,0.709
fomalhaut_icp,period_ns,0.709
fomalhaut_icp,power_mw,115.566
fomalhaut_icp,setup_slack_ns,0.012913
fomalhaut_icp,standard_cell_leakage_mw,0.0746034
fomalhaut_icp,standard_cell_power_mw,24.5716
fomalhaut_icp,synth_cells,72816
fomalhaut_icp,timed_endpoints,94544
fomalhaut_icp,wire_length_um,964491
fomalhaut_icp-flag,bench_cycles,26058
fomalhaut_icp-flag,bench_lane_cycles_per_query,36.07
fomalhaut_icp-flag,bench_mapA_lane_cycles_per_query,36.77
fomalhaut_icp-flag,bench_mapC_lane_cycles_per_query,35.37
fomalhaut_icp-flag,bench_queries,2890
fomalhaut_icp-flag,cell_area_um2,14099.9
fomalhaut_icp-flag,core_area_um2,57719.8
fomalhaut_icp-flag,die_area_um2,59750.7
fomalhaut_icp-flag,excepted_endpoints,3564
fomalhaut_icp-flag,exceptions,27
fomalhaut_icp-flag,frozen_cells_added,0
fomalhaut_icp-flag,frozen_cells_moved,0
fomalhaut_icp-flag,frozen_cells_removed,0
fomalhaut_icp-flag,frozen_cells_resized,0
fomalhaut_icp-flag,hold_slack_ns,0.007753
fomalhaut_icp-flag,max_delays_ns,0.709
fomalhaut_icp-flag,period_ns,0.709
fomalhaut_icp-flag,power_mw,122.315
fomalhaut_icp-flag,setup_slack_ns,0.023701
fomalhaut_icp-flag,synth_cells,73479
fomalhaut_icp-flag,timed_endpoints,94354
fomalhaut_icp-flag,wire_length_um,929059
fomalhaut_icp_1g5,bench_cycles,26058
fomalhaut_icp_1g5,bench_lane_cycles_per_query,36.07
fomalhaut_icp_1g5,bench_mapA_lane_cycles_per_query,36.77
fomalhaut_icp_1g5,bench_mapC_lane_cycles_per_query,35.37
fomalhaut_icp_1g5,bench_queries,2890
fomalhaut_icp_1g5,cell_area_um2,14172
fomalhaut_icp_1g5,core_area_um2,57719.8
fomalhaut_icp_1g5,die_area_um2,59750.7
fomalhaut_icp_1g5,excepted_endpoints,3564
fomalhaut_icp_1g5,exceptions,27
fomalhaut_icp_1g5,hold_slack_ns,0.008015
fomalhaut_icp_1g5,max_delays_ns,0.666
fomalhaut_icp_1g5,period_ns,0.666
fomalhaut_icp_1g5,power_mw,121.327
fomalhaut_icp_1g5,setup_slack_ns,0.010956
fomalhaut_icp_1g5,standard_cell_leakage_mw,0.0834813
fomalhaut_icp_1g5,standard_cell_power_mw,25.903
fomalhaut_icp_1g5,synth_cells,72816
fomalhaut_icp_1g5,timed_endpoints,94544
fomalhaut_icp_1g5,wire_length_um,960298
fomalhaut_icp_1g5-flag,bench_cycles,26058
fomalhaut_icp_1g5-flag,bench_lane_cycles_per_query,36.07
fomalhaut_icp_1g5-flag,bench_mapA_lane_cycles_per_query,36.77
fomalhaut_icp_1g5-flag,bench_mapC_lane_cycles_per_query,35.37
fomalhaut_icp_1g5-flag,bench_queries,2890
fomalhaut_icp_1g5-flag,cell_area_um2,13930
fomalhaut_icp_1g5-flag,core_area_um2,57719.8
fomalhaut_icp_1g5-flag,die_area_um2,59750.7
fomalhaut_icp_1g5-flag,excepted_endpoints,3564
fomalhaut_icp_1g5-flag,exceptions,27
fomalhaut_icp_1g5-flag,frozen_cells_added,0
fomalhaut_icp_1g5-flag,frozen_cells_moved,0
fomalhaut_icp_1g5-flag,frozen_cells_removed,0
fomalhaut_icp_1g5-flag,frozen_cells_resized,0
fomalhaut_icp_1g5-flag,hold_slack_ns,0.006374
fomalhaut_icp_1g5-flag,max_delays_ns,0.666
fomalhaut_icp_1g5-flag,period_ns,0.666
fomalhaut_icp_1g5-flag,power_mw,127.665
fomalhaut_icp_1g5-flag,setup_slack_ns,0.011188
fomalhaut_icp_1g5-flag,synth_cells,73479
fomalhaut_icp_1g5-flag,timed_endpoints,94354
fomalhaut_icp_1g5-flag,wire_length_um,938148
fomalhaut_icp_l5,bench_cycles,25968
fomalhaut_icp_l5,bench_lane_cycles_per_query,44.93
fomalhaut_icp_l5,bench_mapA_lane_cycles_per_query,45.85
fomalhaut_icp_l5,bench_mapC_lane_cycles_per_query,44.03
fomalhaut_icp_l5,bench_queries,2890
fomalhaut_icp_l5,cell_area_um2,15549.9
fomalhaut_icp_l5,core_area_um2,59061.9
fomalhaut_icp_l5,die_area_um2,61181.8
fomalhaut_icp_l5,excepted_endpoints,3564
fomalhaut_icp_l5,exceptions,27
fomalhaut_icp_l5,hold_slack_ns,0.006118
fomalhaut_icp_l5,max_delays_ns,0.709
fomalhaut_icp_l5,period_ns,0.709
fomalhaut_icp_l5,power_mw,115.847
fomalhaut_icp_l5,setup_slack_ns,0.014868
fomalhaut_icp_l5,standard_cell_leakage_mw,0.132308
fomalhaut_icp_l5,standard_cell_power_mw,24.8321
fomalhaut_icp_l5,synth_cells,80344
fomalhaut_icp_l5,timed_endpoints,102422
fomalhaut_icp_l5,wire_length_um,1.02035e+06
