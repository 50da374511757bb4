name,figure,value
sdm_lane,bench_cycles,12069
sdm_lane,bench_loop_latency_cycles,12
sdm_lane,bench_samples_per_cycle,2
sdm_lane,cell_area_um2,7320.15
sdm_lane,core_area_um2,26150.7
sdm_lane,die_area_um2,26873.9
sdm_lane,excepted_endpoints,0
sdm_lane,exceptions,2
sdm_lane,hold_slack_ns,0.004219
sdm_lane,period_ns,1
sdm_lane,power_mw,51.1102
sdm_lane,setup_slack_ns,0.016076
sdm_lane,synth_cells,52392
sdm_lane,timed_endpoints,23475
sdm_lane,wire_length_um,347636
sdm_lane_1_1,bench_cycles,12069
sdm_lane_1_1,bench_loop_latency_cycles,12
sdm_lane_1_1,bench_samples_per_cycle,2
sdm_lane_1_1,cell_area_um2,7435.9
sdm_lane_1_1,core_area_um2,26150.7
sdm_lane_1_1,die_area_um2,26873.9
sdm_lane_1_1,excepted_endpoints,0
sdm_lane_1_1,exceptions,2
sdm_lane_1_1,hold_slack_ns,0.008975
sdm_lane_1_1,period_ns,1
sdm_lane_1_1,power_mw,51.157
sdm_lane_1_1,setup_slack_ns,0.016347
sdm_lane_1_1,synth_cells,52420
sdm_lane_1_1,timed_endpoints,23675
sdm_lane_1_1,wire_length_um,385246
sdm_lane_1_2,bench_cycles,12069
sdm_lane_1_2,bench_loop_latency_cycles,12
sdm_lane_1_2,bench_samples_per_cycle,2
sdm_lane_1_2,cell_area_um2,7153.62
sdm_lane_1_2,core_area_um2,26150.7
sdm_lane_1_2,die_area_um2,26873.9
sdm_lane_1_2,excepted_endpoints,0
sdm_lane_1_2,exceptions,2
sdm_lane_1_2,hold_slack_ns,0.008261
sdm_lane_1_2,period_ns,1
sdm_lane_1_2,power_mw,50.2764
sdm_lane_1_2,setup_slack_ns,0.020624
sdm_lane_1_2,synth_cells,52420
sdm_lane_1_2,timed_endpoints,23553
sdm_lane_1_2,wire_length_um,343435
sdm_lane_1_3,bench_cycles,12069
sdm_lane_1_3,bench_loop_latency_cycles,12
sdm_lane_1_3,bench_samples_per_cycle,2
sdm_lane_1_3,cell_area_um2,7153.84
sdm_lane_1_3,core_area_um2,26150.7
sdm_lane_1_3,die_area_um2,26873.9
sdm_lane_1_3,excepted_endpoints,0
sdm_lane_1_3,exceptions,1
sdm_lane_1_3,hold_slack_ns,0.008261
sdm_lane_1_3,period_ns,1
sdm_lane_1_3,power_mw,50.2764
sdm_lane_1_3,setup_slack_ns,0.020579
sdm_lane_1_3,synth_cells,52420
sdm_lane_1_3,timed_endpoints,29046
sdm_lane_1_3,wire_length_um,343437
sdm_lane_1_4,bench_cycles,12069
sdm_lane_1_4,bench_loop_latency_cycles,12
sdm_lane_1_4,bench_samples_per_cycle,2
sdm_lane_1_4,bench_walk_lost,0
sdm_lane_1_4,bench_walk_main_tap_move,15
sdm_lane_1_4,bench_walk_side_tap_move,14
sdm_lane_1_4,bench_walk_wedges,256
sdm_lane_1_4,cell_area_um2,7143.08
sdm_lane_1_4,core_area_um2,26150.7
sdm_lane_1_4,die_area_um2,26873.9
sdm_lane_1_4,excepted_endpoints,0
sdm_lane_1_4,exceptions,1
sdm_lane_1_4,hold_slack_ns,0.010036
sdm_lane_1_4,period_ns,1
sdm_lane_1_4,power_mw,50.1667
sdm_lane_1_4,setup_slack_ns,0.022147
sdm_lane_1_4,synth_cells,52400
sdm_lane_1_4,timed_endpoints,28928
sdm_lane_1_4,wire_length_um,345303
