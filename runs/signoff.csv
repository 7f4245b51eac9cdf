name,figure,value
mdp,bench_loads_per_cycle,4
mdp,bench_squashes,128
mdp,bench_waits,2889
mdp,cell_area_um2,7738.7
mdp,core_area_um2,22863.8
mdp,die_area_um2,22863.8
mdp,excepted_endpoints,4
mdp,exceptions,6
mdp,hold_slack_ns,0.004959
mdp,max_delays_ns,0.5
mdp,period_ns,1
mdp,power_mw,50.1389
mdp,setup_slack_ns,0.09257
mdp,synth_cells,49263
mdp,timed_endpoints,41380
mdp,wire_length_um,520210
mdp_lq80,bench_loads_per_cycle,4
mdp_lq80,bench_squashes,128
mdp_lq80,bench_waits,2889
mdp_lq80,cell_area_um2,10901.2
mdp_lq80,core_area_um2,27716
mdp_lq80,die_area_um2,27716
mdp_lq80,excepted_endpoints,4
mdp_lq80,exceptions,6
mdp_lq80,hold_slack_ns,0.010589
mdp_lq80,max_delays_ns,0.5
mdp_lq80,period_ns,1
mdp_lq80,power_mw,53.1247
mdp_lq80,setup_slack_ns,0.087154
mdp_lq80,synth_cells,60989
mdp_lq80,timed_endpoints,50110
mdp_lq80,wire_length_um,664076
