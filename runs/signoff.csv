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
