name,figure,value
mdp,bench_loads_per_cycle,4
mdp,cell_area_um2,8314.14
mdp,core_area_um2,22863.8
mdp,die_area_um2,22863.8
mdp,excepted_endpoints,4
mdp,exceptions,6
mdp,hold_slack_ns,0.001036
mdp,max_delays_ns,0.5
mdp,period_ns,1.111
mdp,power_mw,114.679
mdp,setup_slack_ns,0.101538
mdp,synth_cells,48048
mdp,timed_endpoints,40416
mdp,wire_length_um,521483
