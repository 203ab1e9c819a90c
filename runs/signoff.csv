name,figure,value
dde_front,bench_cycles,12730
dde_front,bench_input_bus_wide,5.2967
dde_front,bench_lane_rate,1
dde_front,bench_values_per_cycle,4
dde_front,bench_values_per_cycle_headers_w28,3.9942
dde_front,bench_values_per_cycle_headers_w29,3.9942
dde_front,bench_values_per_cycle_headers_w30,3.9942
dde_front,bench_values_per_cycle_headers_w31,3.9942
dde_front,bench_values_per_cycle_headers_w32,3.9942
dde_front,bench_values_per_cycle_w32,4.0015
dde_front,bench_values_per_cycle_w64,4.0013
dde_front,bench_values_per_cycle_w64_input,3.9022
dde_front,bench_values_per_cycle_wide,4.0029
dde_front,cell_area_um2,4880.84
dde_front,core_area_um2,15418.5
dde_front,die_area_um2,16057.5
dde_front,excepted_endpoints,0
dde_front,exceptions,1
dde_front,hold_slack_ns,0.012624
dde_front,period_ns,0.9091
dde_front,power_mw,44.5528
dde_front,setup_slack_ns,0.036862
dde_front,synth_cells,25265
dde_front,timed_endpoints,28190
dde_front,wire_length_um,273592
dde_front_b0,bench_cycles,12730
dde_front_b0,bench_input_bus_wide,5.2967
dde_front_b0,bench_lane_rate,1
dde_front_b0,bench_values_per_cycle,4
dde_front_b0,bench_values_per_cycle_headers_w28,3.9942
dde_front_b0,bench_values_per_cycle_headers_w29,3.9942
dde_front_b0,bench_values_per_cycle_headers_w30,3.9942
dde_front_b0,bench_values_per_cycle_headers_w31,3.9942
dde_front_b0,bench_values_per_cycle_headers_w32,3.9942
dde_front_b0,bench_values_per_cycle_w32,4.0015
dde_front_b0,bench_values_per_cycle_w64,4.0013
dde_front_b0,bench_values_per_cycle_w64_input,3.9022
dde_front_b0,bench_values_per_cycle_wide,4.0029
dde_front_b0,cell_area_um2,4880.9
dde_front_b0,core_area_um2,15418.5
dde_front_b0,die_area_um2,16057.5
dde_front_b0,eco_changed_share,0.00123593
dde_front_b0,eco_moved_share,0.00010021
dde_front_b0,excepted_endpoints,0
dde_front_b0,exceptions,1
dde_front_b0,hold_slack_ns,0.012624
dde_front_b0,period_ns,0.8696
dde_front_b0,power_mw,45.8405
dde_front_b0,setup_slack_ns,0.016541
dde_front_b0,synth_cells,25265
dde_front_b0,timed_endpoints,28190
dde_front_b0,wire_length_um,273601
dde_front_c0,bench_cycles,12730
dde_front_c0,bench_input_bus_wide,5.2967
dde_front_c0,bench_lane_rate,1
dde_front_c0,bench_values_per_cycle,4
dde_front_c0,bench_values_per_cycle_headers_w28,3.9942
dde_front_c0,bench_values_per_cycle_headers_w29,3.9942
dde_front_c0,bench_values_per_cycle_headers_w30,3.9942
dde_front_c0,bench_values_per_cycle_headers_w31,3.9942
dde_front_c0,bench_values_per_cycle_headers_w32,3.9942
dde_front_c0,bench_values_per_cycle_w32,4.0015
dde_front_c0,bench_values_per_cycle_w64,4.0013
dde_front_c0,bench_values_per_cycle_w64_input,3.9022
dde_front_c0,bench_values_per_cycle_wide,4.0029
dde_front_c0,cell_area_um2,4881.5
dde_front_c0,core_area_um2,15418.5
dde_front_c0,die_area_um2,16057.5
dde_front_c0,eco_changed_share,0.0331028
dde_front_c0,eco_moved_share,0.00010021
dde_front_c0,excepted_endpoints,0
dde_front_c0,exceptions,1
dde_front_c0,hold_slack_ns,0.012624
dde_front_c0,period_ns,0.8333
dde_front_c0,power_mw,47.1258
dde_front_c0,setup_slack_ns,0.012838
dde_front_c0,synth_cells,25265
dde_front_c0,timed_endpoints,28190
dde_front_c0,wire_length_um,273649
dde_front_d0,bench_cycles,12730
dde_front_d0,bench_input_bus_wide,5.2967
dde_front_d0,bench_lane_rate,1
dde_front_d0,bench_values_per_cycle,4
dde_front_d0,bench_values_per_cycle_headers_w28,3.9942
dde_front_d0,bench_values_per_cycle_headers_w29,3.9942
dde_front_d0,bench_values_per_cycle_headers_w30,3.9942
dde_front_d0,bench_values_per_cycle_headers_w31,3.9942
dde_front_d0,bench_values_per_cycle_headers_w32,3.9942
dde_front_d0,bench_values_per_cycle_w32,4.0015
dde_front_d0,bench_values_per_cycle_w64,4.0013
dde_front_d0,bench_values_per_cycle_w64_input,3.9022
dde_front_d0,bench_values_per_cycle_wide,4.0029
dde_front_d0,cell_area_um2,4909.36
dde_front_d0,core_area_um2,15418.5
dde_front_d0,die_area_um2,16057.5
dde_front_d0,eco_changed_share,0.00981374
dde_front_d0,eco_moved_share,0
dde_front_d0,excepted_endpoints,0
dde_front_d0,exceptions,1
dde_front_d0,hold_slack_ns,0.012624
dde_front_d0,period_ns,0.8333
dde_front_d0,power_mw,47.1264
dde_front_d0,setup_slack_ns,0.012838
dde_front_d0,synth_cells,25265
dde_front_d0,timed_endpoints,28190
dde_front_d0,wire_length_um,273816
dde_front_e0,bench_cycles,12730
dde_front_e0,bench_input_bus_wide,5.2967
dde_front_e0,bench_lane_rate,1
dde_front_e0,bench_values_per_cycle,4
dde_front_e0,bench_values_per_cycle_headers_w28,3.9942
dde_front_e0,bench_values_per_cycle_headers_w29,3.9942
dde_front_e0,bench_values_per_cycle_headers_w30,3.9942
dde_front_e0,bench_values_per_cycle_headers_w31,3.9942
dde_front_e0,bench_values_per_cycle_headers_w32,3.9942
dde_front_e0,bench_values_per_cycle_w32,4.0015
dde_front_e0,bench_values_per_cycle_w64,4.0013
dde_front_e0,bench_values_per_cycle_w64_input,3.9022
dde_front_e0,bench_values_per_cycle_wide,4.0029
dde_front_e0,cell_area_um2,5012.69
dde_front_e0,core_area_um2,15418.5
dde_front_e0,die_area_um2,16057.5
dde_front_e0,excepted_endpoints,0
dde_front_e0,exceptions,1
dde_front_e0,hold_slack_ns,0.012147
dde_front_e0,period_ns,0.8333
dde_front_e0,power_mw,47.296
dde_front_e0,setup_slack_ns,0.027422
dde_front_e0,synth_cells,26420
dde_front_e0,timed_endpoints,28198
dde_front_e0,wire_length_um,284481
dde_front_rate2,bench_cycles,6614
dde_front_rate2,bench_input_bus_wide,5.2967
dde_front_rate2,bench_lane_rate,2
dde_front_rate2,bench_values_per_cycle,7.9795
dde_front_rate2,bench_values_per_cycle_headers_w28,7.9112
dde_front_rate2,bench_values_per_cycle_headers_w29,7.9112
dde_front_rate2,bench_values_per_cycle_headers_w30,7.9112
dde_front_rate2,bench_values_per_cycle_headers_w31,7.9112
dde_front_rate2,bench_values_per_cycle_headers_w32,7.9112
dde_front_rate2,bench_values_per_cycle_w32,7.7917
dde_front_rate2,bench_values_per_cycle_w64,4.0416
dde_front_rate2,bench_values_per_cycle_w64_input,3.9022
dde_front_rate2,bench_values_per_cycle_wide,5.2391
dde_front_rate2,cell_area_um2,5012.69
dde_front_rate2,core_area_um2,15418.5
dde_front_rate2,die_area_um2,16057.5
dde_front_rate2,excepted_endpoints,0
dde_front_rate2,exceptions,1
dde_front_rate2,hold_slack_ns,0.012147
dde_front_rate2,period_ns,0.9091
dde_front_rate2,power_mw,48.8142
dde_front_rate2,setup_slack_ns,0.103222
dde_front_rate2,synth_cells,26420
dde_front_rate2,timed_endpoints,28198
dde_front_rate2,wire_length_um,284481
dde_lane,bench_cycles,12730
dde_lane,bench_input_bus_wide,5.2967
dde_lane,bench_lane_rate,1
dde_lane,bench_values_per_cycle,4
dde_lane,bench_values_per_cycle_headers_w28,3.9942
dde_lane,bench_values_per_cycle_headers_w29,3.9942
dde_lane,bench_values_per_cycle_headers_w30,3.9942
dde_lane,bench_values_per_cycle_headers_w31,3.9942
dde_lane,bench_values_per_cycle_headers_w32,3.9942
dde_lane,bench_values_per_cycle_w32,4.0015
dde_lane,bench_values_per_cycle_w64,4.0013
dde_lane,bench_values_per_cycle_w64_input,3.9022
dde_lane,bench_values_per_cycle_wide,4.0029
dde_lane,cell_area_um2,3972.47
dde_lane,core_area_um2,12124.7
dde_lane,die_area_um2,12615.8
dde_lane,excepted_endpoints,0
dde_lane,exceptions,1
dde_lane,hold_slack_ns,0.012356
dde_lane,period_ns,0.9091
dde_lane,power_mw,58.0617
dde_lane,setup_slack_ns,0.073247
dde_lane,synth_cells,19883
dde_lane,timed_endpoints,26454
dde_lane,wire_length_um,178753
dde_lane_b0,bench_cycles,12730
dde_lane_b0,bench_input_bus_wide,5.2967
dde_lane_b0,bench_lane_rate,1
dde_lane_b0,bench_values_per_cycle,4
dde_lane_b0,bench_values_per_cycle_headers_w28,3.9942
dde_lane_b0,bench_values_per_cycle_headers_w29,3.9942
dde_lane_b0,bench_values_per_cycle_headers_w30,3.9942
dde_lane_b0,bench_values_per_cycle_headers_w31,3.9942
dde_lane_b0,bench_values_per_cycle_headers_w32,3.9942
dde_lane_b0,bench_values_per_cycle_w32,4.0015
dde_lane_b0,bench_values_per_cycle_w64,4.0013
dde_lane_b0,bench_values_per_cycle_w64_input,3.9022
dde_lane_b0,bench_values_per_cycle_wide,4.0029
dde_lane_b0,cell_area_um2,3972.47
dde_lane_b0,core_area_um2,12124.7
dde_lane_b0,die_area_um2,12615.8
dde_lane_b0,excepted_endpoints,0
dde_lane_b0,exceptions,1
dde_lane_b0,hold_slack_ns,0.012356
dde_lane_b0,period_ns,0.8696
dde_lane_b0,power_mw,60.0496
dde_lane_b0,setup_slack_ns,0.033747
dde_lane_b0,synth_cells,19883
dde_lane_b0,timed_endpoints,26454
dde_lane_b0,wire_length_um,178753
dde_lane_c0,bench_cycles,12730
dde_lane_c0,bench_input_bus_wide,5.2967
dde_lane_c0,bench_lane_rate,1
dde_lane_c0,bench_values_per_cycle,4
dde_lane_c0,bench_values_per_cycle_headers_w28,3.9942
dde_lane_c0,bench_values_per_cycle_headers_w29,3.9942
dde_lane_c0,bench_values_per_cycle_headers_w30,3.9942
dde_lane_c0,bench_values_per_cycle_headers_w31,3.9942
dde_lane_c0,bench_values_per_cycle_headers_w32,3.9942
dde_lane_c0,bench_values_per_cycle_w32,4.0015
dde_lane_c0,bench_values_per_cycle_w64,4.0013
dde_lane_c0,bench_values_per_cycle_w64_input,3.9022
dde_lane_c0,bench_values_per_cycle_wide,4.0029
dde_lane_c0,cell_area_um2,3972.47
dde_lane_c0,core_area_um2,12124.7
dde_lane_c0,die_area_um2,12615.8
dde_lane_c0,eco_changed_share,0.010773
dde_lane_c0,eco_moved_share,0
dde_lane_c0,excepted_endpoints,0
dde_lane_c0,exceptions,1
dde_lane_c0,hold_slack_ns,0.012027
dde_lane_c0,period_ns,0.8333
dde_lane_c0,power_mw,62.0088
dde_lane_c0,setup_slack_ns,0.017585
dde_lane_c0,synth_cells,19883
dde_lane_c0,timed_endpoints,26454
dde_lane_c0,wire_length_um,178753
dde_lane_d0,bench_cycles,12730
dde_lane_d0,bench_input_bus_wide,5.2967
dde_lane_d0,bench_lane_rate,1
dde_lane_d0,bench_values_per_cycle,4
dde_lane_d0,bench_values_per_cycle_headers_w28,3.9942
dde_lane_d0,bench_values_per_cycle_headers_w29,3.9942
dde_lane_d0,bench_values_per_cycle_headers_w30,3.9942
dde_lane_d0,bench_values_per_cycle_headers_w31,3.9942
dde_lane_d0,bench_values_per_cycle_headers_w32,3.9942
dde_lane_d0,bench_values_per_cycle_w32,4.0015
dde_lane_d0,bench_values_per_cycle_w64,4.0013
dde_lane_d0,bench_values_per_cycle_w64_input,3.9022
dde_lane_d0,bench_values_per_cycle_wide,4.0029
dde_lane_d0,cell_area_um2,3989.73
dde_lane_d0,core_area_um2,12124.7
dde_lane_d0,die_area_um2,12615.8
dde_lane_d0,eco_changed_share,0.00920447
dde_lane_d0,eco_moved_share,0
dde_lane_d0,excepted_endpoints,0
dde_lane_d0,exceptions,1
dde_lane_d0,hold_slack_ns,0.012027
dde_lane_d0,period_ns,0.8333
dde_lane_d0,power_mw,62.0092
dde_lane_d0,setup_slack_ns,0.017317
dde_lane_d0,synth_cells,19883
dde_lane_d0,timed_endpoints,26454
dde_lane_d0,wire_length_um,178853
dde_lane_rate2,bench_cycles,6614
dde_lane_rate2,bench_input_bus_wide,5.2967
dde_lane_rate2,bench_lane_rate,2
dde_lane_rate2,bench_values_per_cycle,7.9795
dde_lane_rate2,bench_values_per_cycle_headers_w28,7.9112
dde_lane_rate2,bench_values_per_cycle_headers_w29,7.9112
dde_lane_rate2,bench_values_per_cycle_headers_w30,7.9112
dde_lane_rate2,bench_values_per_cycle_headers_w31,7.9112
dde_lane_rate2,bench_values_per_cycle_headers_w32,7.9112
dde_lane_rate2,bench_values_per_cycle_w32,7.7917
dde_lane_rate2,bench_values_per_cycle_w64,4.0416
dde_lane_rate2,bench_values_per_cycle_w64_input,3.9022
dde_lane_rate2,bench_values_per_cycle_wide,5.2391
dde_lane_rate2,cell_area_um2,4358.69
dde_lane_rate2,core_area_um2,13433.4
dde_lane_rate2,die_area_um2,13956.2
dde_lane_rate2,excepted_endpoints,0
dde_lane_rate2,exceptions,1
dde_lane_rate2,hold_slack_ns,0.012564
dde_lane_rate2,period_ns,0.9091
dde_lane_rate2,power_mw,61.5121
dde_lane_rate2,setup_slack_ns,0.065269
dde_lane_rate2,synth_cells,22088
dde_lane_rate2,timed_endpoints,28046
dde_lane_rate2,wire_length_um,202263
scheat_dde,bench_cycles,12730
scheat_dde,bench_input_bus_wide,5.2967
scheat_dde,bench_lane_rate,1
scheat_dde,bench_values_per_cycle,4
scheat_dde,bench_values_per_cycle_headers_w28,3.9942
scheat_dde,bench_values_per_cycle_headers_w29,3.9942
scheat_dde,bench_values_per_cycle_headers_w30,3.9942
scheat_dde,bench_values_per_cycle_headers_w31,3.9942
scheat_dde,bench_values_per_cycle_headers_w32,3.9942
scheat_dde,bench_values_per_cycle_w32,4.0015
scheat_dde,bench_values_per_cycle_w64,4.0013
scheat_dde,bench_values_per_cycle_w64_input,3.9022
scheat_dde,bench_values_per_cycle_wide,4.0029
scheat_dde,cell_area_um2,6075.84
scheat_dde,core_area_um2,96651.4
scheat_dde,die_area_um2,98029.9
scheat_dde,die_aspect_ratio,1.52836
scheat_dde,excepted_endpoints,694
scheat_dde,exceptions,12
scheat_dde,hold_slack_ns,0.012903
scheat_dde,max_delays_ns,5.8
scheat_dde,period_ns,0.9091
scheat_dde,power_mw,302.714
scheat_dde,setup_slack_ns,0.101482
scheat_dde,synth_cells,27443
scheat_dde,throughput_share,1
scheat_dde,throughput_share_w32,1.00038
scheat_dde,timed_endpoints,39714
scheat_dde,wire_length_um,682928
scheat_dde_b0,bench_cycles,12730
scheat_dde_b0,bench_input_bus_wide,5.2967
scheat_dde_b0,bench_lane_rate,1
scheat_dde_b0,bench_values_per_cycle,4
scheat_dde_b0,bench_values_per_cycle_headers_w28,3.9942
scheat_dde_b0,bench_values_per_cycle_headers_w29,3.9942
scheat_dde_b0,bench_values_per_cycle_headers_w30,3.9942
scheat_dde_b0,bench_values_per_cycle_headers_w31,3.9942
scheat_dde_b0,bench_values_per_cycle_headers_w32,3.9942
scheat_dde_b0,bench_values_per_cycle_w32,4.0015
scheat_dde_b0,bench_values_per_cycle_w64,4.0013
scheat_dde_b0,bench_values_per_cycle_w64_input,3.9022
scheat_dde_b0,bench_values_per_cycle_wide,4.0029
scheat_dde_b0,cell_area_um2,6075.84
scheat_dde_b0,core_area_um2,96651.4
scheat_dde_b0,die_area_um2,98029.9
scheat_dde_b0,die_aspect_ratio,1.52836
scheat_dde_b0,excepted_endpoints,694
scheat_dde_b0,exceptions,12
scheat_dde_b0,hold_slack_ns,0.012903
scheat_dde_b0,max_delays_ns,5.8
scheat_dde_b0,period_ns,0.8696
scheat_dde_b0,power_mw,313.14
scheat_dde_b0,setup_slack_ns,0.061982
scheat_dde_b0,synth_cells,27443
scheat_dde_b0,throughput_share,1
scheat_dde_b0,throughput_share_w32,1.00038
scheat_dde_b0,timed_endpoints,39714
scheat_dde_b0,wire_length_um,682928
scheat_dde_c0,bench_cycles,12730
scheat_dde_c0,bench_input_bus_wide,5.2967
scheat_dde_c0,bench_lane_rate,1
scheat_dde_c0,bench_values_per_cycle,4
scheat_dde_c0,bench_values_per_cycle_headers_w28,3.9942
scheat_dde_c0,bench_values_per_cycle_headers_w29,3.9942
scheat_dde_c0,bench_values_per_cycle_headers_w30,3.9942
scheat_dde_c0,bench_values_per_cycle_headers_w31,3.9942
scheat_dde_c0,bench_values_per_cycle_headers_w32,3.9942
scheat_dde_c0,bench_values_per_cycle_w32,4.0015
scheat_dde_c0,bench_values_per_cycle_w64,4.0013
scheat_dde_c0,bench_values_per_cycle_w64_input,3.9022
scheat_dde_c0,bench_values_per_cycle_wide,4.0029
scheat_dde_c0,cell_area_um2,6075.84
scheat_dde_c0,core_area_um2,96651.4
scheat_dde_c0,die_area_um2,98029.9
scheat_dde_c0,die_aspect_ratio,1.52836
scheat_dde_c0,eco_changed_share,0.00732657
scheat_dde_c0,eco_moved_share,0
scheat_dde_c0,excepted_endpoints,694
scheat_dde_c0,exceptions,12
scheat_dde_c0,hold_slack_ns,0.012903
scheat_dde_c0,max_delays_ns,5.8
scheat_dde_c0,period_ns,0.8333
scheat_dde_c0,power_mw,323.426
scheat_dde_c0,setup_slack_ns,0.025682
scheat_dde_c0,synth_cells,27443
scheat_dde_c0,throughput_share,1
scheat_dde_c0,throughput_share_w32,1.00038
scheat_dde_c0,timed_endpoints,39714
scheat_dde_c0,wire_length_um,682928
scheat_dde_d0,bench_cycles,12730
scheat_dde_d0,bench_input_bus_wide,5.2967
scheat_dde_d0,bench_lane_rate,1
scheat_dde_d0,bench_values_per_cycle,4
scheat_dde_d0,bench_values_per_cycle_headers_w28,3.9942
scheat_dde_d0,bench_values_per_cycle_headers_w29,3.9942
scheat_dde_d0,bench_values_per_cycle_headers_w30,3.9942
scheat_dde_d0,bench_values_per_cycle_headers_w31,3.9942
scheat_dde_d0,bench_values_per_cycle_headers_w32,3.9942
scheat_dde_d0,bench_values_per_cycle_w32,4.0015
scheat_dde_d0,bench_values_per_cycle_w64,4.0013
scheat_dde_d0,bench_values_per_cycle_w64_input,3.9022
scheat_dde_d0,bench_values_per_cycle_wide,4.0029
scheat_dde_d0,cell_area_um2,6136.87
scheat_dde_d0,core_area_um2,96651.4
scheat_dde_d0,die_area_um2,98029.9
scheat_dde_d0,die_aspect_ratio,1.52836
scheat_dde_d0,eco_changed_share,0.0164782
scheat_dde_d0,eco_moved_share,0
scheat_dde_d0,excepted_endpoints,694
scheat_dde_d0,exceptions,12
scheat_dde_d0,hold_slack_ns,0.012903
scheat_dde_d0,max_delays_ns,5.8
scheat_dde_d0,period_ns,0.8333
scheat_dde_d0,power_mw,323.431
scheat_dde_d0,setup_slack_ns,0.025681
scheat_dde_d0,synth_cells,27443
scheat_dde_d0,throughput_share,1
scheat_dde_d0,throughput_share_w32,1.00038
scheat_dde_d0,timed_endpoints,39714
scheat_dde_d0,wire_length_um,683319
scheat_dde_d1,bench_cycles,12730
scheat_dde_d1,bench_input_bus_wide,5.2967
scheat_dde_d1,bench_lane_rate,1
scheat_dde_d1,bench_values_per_cycle,4
scheat_dde_d1,bench_values_per_cycle_headers_w28,3.9942
scheat_dde_d1,bench_values_per_cycle_headers_w29,3.9942
scheat_dde_d1,bench_values_per_cycle_headers_w30,3.9942
scheat_dde_d1,bench_values_per_cycle_headers_w31,3.9942
scheat_dde_d1,bench_values_per_cycle_headers_w32,3.9942
scheat_dde_d1,bench_values_per_cycle_w32,4.0015
scheat_dde_d1,bench_values_per_cycle_w64,4.0013
scheat_dde_d1,bench_values_per_cycle_w64_input,3.9022
scheat_dde_d1,bench_values_per_cycle_wide,4.0029
scheat_dde_d1,cell_area_um2,6136.87
scheat_dde_d1,core_area_um2,96651.4
scheat_dde_d1,die_area_um2,98029.9
scheat_dde_d1,die_aspect_ratio,1.52836
scheat_dde_d1,eco_changed_share,0
scheat_dde_d1,eco_moved_share,0
scheat_dde_d1,excepted_endpoints,694
scheat_dde_d1,exceptions,12
scheat_dde_d1,hold_slack_ns,0.012902
scheat_dde_d1,max_delays_ns,5.8
scheat_dde_d1,period_ns,0.8333
scheat_dde_d1,power_mw,323.431
scheat_dde_d1,setup_slack_ns,0.025463
scheat_dde_d1,synth_cells,27434
scheat_dde_d1,throughput_share,1
scheat_dde_d1,throughput_share_w32,1.00038
scheat_dde_d1,timed_endpoints,39714
scheat_dde_d1,wire_length_um,683648
scheat_dde_e0,bench_cycles,12730
scheat_dde_e0,bench_input_bus_wide,5.2967
scheat_dde_e0,bench_lane_rate,1
scheat_dde_e0,bench_values_per_cycle,4
scheat_dde_e0,bench_values_per_cycle_headers_w28,3.9942
scheat_dde_e0,bench_values_per_cycle_headers_w29,3.9942
scheat_dde_e0,bench_values_per_cycle_headers_w30,3.9942
scheat_dde_e0,bench_values_per_cycle_headers_w31,3.9942
scheat_dde_e0,bench_values_per_cycle_headers_w32,3.9942
scheat_dde_e0,bench_values_per_cycle_w32,4.0015
scheat_dde_e0,bench_values_per_cycle_w64,4.0013
scheat_dde_e0,bench_values_per_cycle_w64_input,3.9022
scheat_dde_e0,bench_values_per_cycle_wide,4.0029
scheat_dde_e0,cell_area_um2,6615
scheat_dde_e0,core_area_um2,96651.4
scheat_dde_e0,die_area_um2,98029.9
scheat_dde_e0,die_aspect_ratio,1.52836
scheat_dde_e0,excepted_endpoints,694
scheat_dde_e0,exceptions,12
scheat_dde_e0,hold_slack_ns,0.013697
scheat_dde_e0,max_delays_ns,16.6333
scheat_dde_e0,period_ns,0.8333
scheat_dde_e0,power_mw,325.414
scheat_dde_e0,setup_slack_ns,0.032704
scheat_dde_e0,synth_cells,27416
scheat_dde_e0,throughput_share,1
scheat_dde_e0,throughput_share_w32,1.00038
scheat_dde_e0,timed_endpoints,39714
scheat_dde_e0,wire_length_um,690200
