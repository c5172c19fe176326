name,figure,value
maputo_cta,bench_bist_cycles,5129
maputo_cta,bench_hypothesis_cycles,192
maputo_cta,bench_inlier_latency_cycles,16
maputo_cta,bench_projection_lanes,1
maputo_cta,bench_workload_end_ns,95776
maputo_cta,bench_workload_start_ns,746
maputo_cta,cell_area_um2,10401.8
maputo_cta,core_area_um2,37043.6
maputo_cta,die_area_um2,37897.2
maputo_cta,excepted_endpoints,6
maputo_cta,exceptions,13
maputo_cta,hold_slack_ns,0.006772
maputo_cta,hypothesis_lane_cycles,192
maputo_cta,max_delays_ns,1.25
maputo_cta,period_ns,1.25
maputo_cta,power_mw,49.1388
maputo_cta,setup_slack_ns,0.043946
maputo_cta,std_cell_power_mw,8.29066
maputo_cta,synth_cells,54258
maputo_cta,timed_endpoints,96060
maputo_cta,wire_length_um,432695
maputo_cta_compact,bench_bist_cycles,5129
maputo_cta_compact,bench_hypothesis_cycles,192
maputo_cta_compact,bench_inlier_latency_cycles,16
maputo_cta_compact,bench_projection_lanes,1
maputo_cta_compact,bench_workload_end_ns,95776
maputo_cta_compact,bench_workload_start_ns,746
maputo_cta_compact,cell_area_um2,10499.4
maputo_cta_compact,core_area_um2,29477.2
maputo_cta_compact,die_area_um2,30239.2
maputo_cta_compact,excepted_endpoints,6
maputo_cta_compact,exceptions,13
maputo_cta_compact,hold_slack_ns,0.006078
maputo_cta_compact,hypothesis_lane_cycles,192
maputo_cta_compact,max_delays_ns,1.25
maputo_cta_compact,period_ns,1.25
maputo_cta_compact,power_mw,49.0861
maputo_cta_compact,setup_slack_ns,0.036571
maputo_cta_compact,std_cell_power_mw,8.23665
maputo_cta_compact,synth_cells,54258
maputo_cta_compact,timed_endpoints,96063
maputo_cta_compact,wire_length_um,424548
maputo_cta_x2,bench_bist_cycles,5129
maputo_cta_x2,bench_hypothesis_cycles,96
maputo_cta_x2,bench_inlier_latency_cycles,16
maputo_cta_x2,bench_projection_lanes,2
maputo_cta_x2,bench_workload_end_ns,95359
maputo_cta_x2,bench_workload_start_ns,746
maputo_cta_x2,cell_area_um2,12173.9
maputo_cta_x2,core_area_um2,40684.6
maputo_cta_x2,die_area_um2,41578.9
maputo_cta_x2,excepted_endpoints,6
maputo_cta_x2,exceptions,13
maputo_cta_x2,hold_slack_ns,0.00702
maputo_cta_x2,max_delays_ns,1.25
maputo_cta_x2,period_ns,1.25
maputo_cta_x2,power_mw,53.705
maputo_cta_x2,setup_slack_ns,0.038482
maputo_cta_x2,std_cell_power_mw,10.6702
maputo_cta_x2,synth_cells,64627
maputo_cta_x2,timed_endpoints,105348
maputo_cta_x2,wire_length_um,499730
