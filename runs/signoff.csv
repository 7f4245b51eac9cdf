name,figure,value
mdp,bench_loads_per_cycle,4
mdp,bench_squashes,128
mdp,bench_waits,2889
mdp,cell_area_um2,8694.27
mdp,core_area_um2,22863.8
mdp,die_area_um2,22863.8
mdp,excepted_endpoints,4
mdp,exceptions,6
mdp,hold_slack_ns,0.011427
mdp,max_delays_ns,0.5
mdp,period_ns,1
mdp,power_mw,51.0791
mdp,setup_slack_ns,0.074164
mdp,synth_cells,49527
mdp,timed_endpoints,41376
mdp,wire_length_um,529478
mdp_counters,bench_loads_per_cycle,4
mdp_counters,bench_squashes,128
mdp_counters,bench_waits,2889
mdp_counters,cell_area_um2,8463.56
mdp_counters,core_area_um2,22863.8
mdp_counters,die_area_um2,22863.8
mdp_counters,excepted_endpoints,4
mdp_counters,exceptions,6
mdp_counters,hold_slack_ns,0.008186
mdp_counters,max_delays_ns,0.5
mdp_counters,period_ns,1.111
mdp_counters,power_mw,114.789
mdp_counters,setup_slack_ns,0.059584
mdp_counters,synth_cells,48590
mdp_counters,timed_endpoints,40768
mdp_counters,wire_length_um,531599
mdp_train_off,bench_loads_per_cycle,4
mdp_train_off,bench_squashes,128
mdp_train_off,bench_waits,2889
mdp_train_off,cell_area_um2,8694.27
mdp_train_off,core_area_um2,22863.8
mdp_train_off,die_area_um2,22863.8
mdp_train_off,excepted_endpoints,4
mdp_train_off,exceptions,6
mdp_train_off,hold_slack_ns,0.011427
mdp_train_off,max_delays_ns,0.5
mdp_train_off,period_ns,1
mdp_train_off,power_mw,51.0793
mdp_train_off,setup_slack_ns,0.074168
mdp_train_off,synth_cells,48844
mdp_train_off,timed_endpoints,41378
mdp_train_off,wire_length_um,529868
