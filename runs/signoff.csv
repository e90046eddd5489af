name,figure,value
seychelles_sde,bench_lane_samples_per_cycle,16
seychelles_sde,cell_area_um2,9254.98
seychelles_sde,core_area_um2,30211.8
seychelles_sde,die_area_um2,30988.1
seychelles_sde,excepted_endpoints,260
seychelles_sde,exceptions,8
seychelles_sde,hold_slack_ns,0.009773
seychelles_sde,max_delays_ns,0.8
seychelles_sde,period_ns,1
seychelles_sde,power_mw,123.016
seychelles_sde,setup_slack_ns,0.043681
seychelles_sde,synth_cells,54687
seychelles_sde,timed_endpoints,50686
seychelles_sde,wire_length_um,447183
seychelles_sde_eco,bench_lane_samples_per_cycle,16
seychelles_sde_eco,cell_area_um2,9482.28
seychelles_sde_eco,core_area_um2,30211.8
seychelles_sde_eco,die_area_um2,30988.1
seychelles_sde_eco,excepted_endpoints,272
seychelles_sde_eco,exceptions,10
seychelles_sde_eco,hold_slack_ns,0.011881
seychelles_sde_eco,max_delays_ns,0.8
seychelles_sde_eco,period_ns,1
seychelles_sde_eco,power_mw,124.105
seychelles_sde_eco,setup_slack_ns,0.046536
seychelles_sde_eco,synth_cells,58730
seychelles_sde_eco,timed_endpoints,51266
seychelles_sde_eco,wire_length_um,500160
seychelles_sde_four_lanes,bench_lane_samples_per_cycle,16
seychelles_sde_four_lanes,cell_area_um2,12098.4
seychelles_sde_four_lanes,core_area_um2,39373.1
seychelles_sde_four_lanes,die_area_um2,40258.8
seychelles_sde_four_lanes,excepted_endpoints,264
seychelles_sde_four_lanes,exceptions,8
seychelles_sde_four_lanes,hold_slack_ns,0.005439
seychelles_sde_four_lanes,max_delays_ns,0.8
seychelles_sde_four_lanes,period_ns,1
seychelles_sde_four_lanes,power_mw,161.135
seychelles_sde_four_lanes,setup_slack_ns,0.034628
seychelles_sde_four_lanes,synth_cells,71533
seychelles_sde_four_lanes,timed_endpoints,65510
seychelles_sde_four_lanes,wire_length_um,576429
seychelles_sde_four_lanes_1100mhz,bench_lane_samples_per_cycle,16
seychelles_sde_four_lanes_1100mhz,cell_area_um2,12157.3
seychelles_sde_four_lanes_1100mhz,core_area_um2,39373.1
seychelles_sde_four_lanes_1100mhz,die_area_um2,40258.8
seychelles_sde_four_lanes_1100mhz,excepted_endpoints,264
seychelles_sde_four_lanes_1100mhz,exceptions,8
seychelles_sde_four_lanes_1100mhz,hold_slack_ns,0.007567
seychelles_sde_four_lanes_1100mhz,max_delays_ns,0.8
seychelles_sde_four_lanes_1100mhz,period_ns,0.90909
seychelles_sde_four_lanes_1100mhz,power_mw,168.263
seychelles_sde_four_lanes_1100mhz,setup_slack_ns,0.03507
seychelles_sde_four_lanes_1100mhz,synth_cells,71870
seychelles_sde_four_lanes_1100mhz,timed_endpoints,65510
seychelles_sde_four_lanes_1100mhz,wire_length_um,580676
seychelles_sde_four_lanes_1100mhz_lock_lost,bench_lane_samples_per_cycle,16
seychelles_sde_four_lanes_1100mhz_lock_lost,cell_area_um2,12374.9
seychelles_sde_four_lanes_1100mhz_lock_lost,core_area_um2,39373.1
seychelles_sde_four_lanes_1100mhz_lock_lost,die_area_um2,40258.8
seychelles_sde_four_lanes_1100mhz_lock_lost,excepted_endpoints,264
seychelles_sde_four_lanes_1100mhz_lock_lost,exceptions,8
seychelles_sde_four_lanes_1100mhz_lock_lost,hold_slack_ns,0.006192
seychelles_sde_four_lanes_1100mhz_lock_lost,max_delays_ns,0.8
seychelles_sde_four_lanes_1100mhz_lock_lost,period_ns,0.90909
seychelles_sde_four_lanes_1100mhz_lock_lost,power_mw,168.839
seychelles_sde_four_lanes_1100mhz_lock_lost,setup_slack_ns,0.030517
seychelles_sde_four_lanes_1100mhz_lock_lost,synth_cells,72506
seychelles_sde_four_lanes_1100mhz_lock_lost,timed_endpoints,65526
seychelles_sde_four_lanes_1100mhz_lock_lost,wire_length_um,584419
seychelles_sde_four_lanes_1100mhz_low_power,bench_lane_samples_per_cycle,16
seychelles_sde_four_lanes_1100mhz_low_power,cell_area_um2,12477.4
seychelles_sde_four_lanes_1100mhz_low_power,core_area_um2,39373.1
seychelles_sde_four_lanes_1100mhz_low_power,die_area_um2,40258.8
seychelles_sde_four_lanes_1100mhz_low_power,excepted_endpoints,264
seychelles_sde_four_lanes_1100mhz_low_power,exceptions,7
seychelles_sde_four_lanes_1100mhz_low_power,hold_slack_ns,0.005754
seychelles_sde_four_lanes_1100mhz_low_power,max_delays_ns,0.8
seychelles_sde_four_lanes_1100mhz_low_power,period_ns,0.90909
seychelles_sde_four_lanes_1100mhz_low_power,power_mw,94.2488
seychelles_sde_four_lanes_1100mhz_low_power,setup_slack_ns,0.041673
seychelles_sde_four_lanes_1100mhz_low_power,synth_cells,72623
seychelles_sde_four_lanes_1100mhz_low_power,timed_endpoints,81289
seychelles_sde_four_lanes_1100mhz_low_power,wire_length_um,596441
seychelles_sde_four_lanes_1100mhz_spares,bench_lane_samples_per_cycle,16
seychelles_sde_four_lanes_1100mhz_spares,cell_area_um2,12374.9
seychelles_sde_four_lanes_1100mhz_spares,core_area_um2,39373.1
seychelles_sde_four_lanes_1100mhz_spares,die_area_um2,40258.8
seychelles_sde_four_lanes_1100mhz_spares,excepted_endpoints,264
seychelles_sde_four_lanes_1100mhz_spares,exceptions,8
seychelles_sde_four_lanes_1100mhz_spares,hold_slack_ns,0.006192
seychelles_sde_four_lanes_1100mhz_spares,max_delays_ns,0.8
seychelles_sde_four_lanes_1100mhz_spares,period_ns,0.90909
seychelles_sde_four_lanes_1100mhz_spares,power_mw,168.844
seychelles_sde_four_lanes_1100mhz_spares,setup_slack_ns,0.030561
seychelles_sde_four_lanes_1100mhz_spares,synth_cells,71870
seychelles_sde_four_lanes_1100mhz_spares,timed_endpoints,65510
seychelles_sde_four_lanes_1100mhz_spares,wire_length_um,583624
