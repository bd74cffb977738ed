name,figure,value
fomalhaut_icp,bench_cycles,13343
fomalhaut_icp,bench_lane_cycles_per_query,37.32
fomalhaut_icp,bench_queries,1430
fomalhaut_icp,cell_area_um2,14036
fomalhaut_icp,core_area_um2,58592.4
fomalhaut_icp,die_area_um2,60701.9
fomalhaut_icp,excepted_endpoints,3564
fomalhaut_icp,exceptions,27
fomalhaut_icp,hold_slack_ns,0.00445
fomalhaut_icp,max_delays_ns,0.709
fomalhaut_icp,period_ns,0.709
fomalhaut_icp,power_mw,122.723
fomalhaut_icp,setup_slack_ns,0.010499
fomalhaut_icp,synth_cells,73328
fomalhaut_icp,timed_endpoints,94350
fomalhaut_icp,wire_length_um,945809
