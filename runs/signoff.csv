name,figure,value
fde,bench_boundary_cost_cycles,2445
fde,bench_boundary_cost_cycles_2618,2095
fde,bench_boundary_cost_cycles_3000,1437
fde,bench_boundary_cost_cycles_5000,0
fde,bench_boundary_interval_cycles,4493
fde,bench_cycles_per_pair,2048
fde,bench_idle_hold_cycles,0
fde,bench_last_beat_wait_cycles,0
fde,bench_latency_cycles,4164
fde,bench_periodic_hold_cycles,0
fde,cell_area_um2,11231.1
fde,core_area_um2,39651.2
fde,die_area_um2,40800.8
fde,excepted_endpoints,1308
fde,exceptions,16
fde,hold_slack_ns,0.001743
fde,max_delays_ns,15.8888
fde,period_ns,0.8888
fde,power_mw,130.455
fde,setup_slack_ns,0.029433
fde,synth_cells,59452
fde,timed_endpoints,52018
fde,wire_length_um,374572
fde_1250,bench_boundary_cost_cycles,2445
fde_1250,bench_boundary_cost_cycles_2618,2095
fde_1250,bench_boundary_cost_cycles_3000,1437
fde_1250,bench_boundary_cost_cycles_5000,0
fde_1250,bench_boundary_interval_cycles,4493
fde_1250,bench_cycles_per_pair,2048
fde_1250,bench_idle_hold_cycles,0
fde_1250,bench_last_beat_wait_cycles,0
fde_1250,bench_latency_cycles,4164
fde_1250,bench_periodic_hold_cycles,0
fde_1250,cell_area_um2,12144.6
fde_1250,core_area_um2,39651.2
fde_1250,die_area_um2,40800.8
fde_1250,excepted_endpoints,1308
fde_1250,exceptions,16
fde_1250,hold_slack_ns,0.008788
fde_1250,max_delays_ns,15.8
fde_1250,period_ns,0.8
fde_1250,power_mw,142.935
fde_1250,setup_slack_ns,0.024448
fde_1250,synth_cells,59715
fde_1250,timed_endpoints,52018
fde_1250,wire_length_um,389555
fde_eco,bench_boundary_cost_cycles,2445
fde_eco,bench_boundary_cost_cycles_2618,2095
fde_eco,bench_boundary_cost_cycles_3000,1437
fde_eco,bench_boundary_cost_cycles_5000,0
fde_eco,bench_boundary_interval_cycles,4493
fde_eco,bench_cycles_per_pair,2048
fde_eco,bench_idle_hold_cycles,0
fde_eco,bench_last_beat_wait_cycles,0
fde_eco,bench_latency_cycles,4164
fde_eco,bench_periodic_hold_cycles,0
fde_eco,cell_area_um2,11231.7
fde_eco,core_area_um2,39651.2
fde_eco,die_area_um2,40800.8
fde_eco,excepted_endpoints,1308
fde_eco,exceptions,16
fde_eco,hold_slack_ns,0.003183
fde_eco,max_delays_ns,15.8888
fde_eco,period_ns,0.8888
fde_eco,power_mw,130.456
fde_eco,setup_slack_ns,0.029433
fde_eco,synth_cells,59251
fde_eco,timed_endpoints,52018
fde_eco,wire_length_um,374620
fde_lp,bench_boundary_cost_cycles,2445
fde_lp,bench_boundary_cost_cycles_2618,2095
fde_lp,bench_boundary_cost_cycles_3000,1437
fde_lp,bench_boundary_cost_cycles_5000,0
fde_lp,bench_boundary_interval_cycles,4493
fde_lp,bench_cycles_per_pair,2048
fde_lp,bench_idle_hold_cycles,0
fde_lp,bench_last_beat_wait_cycles,0
fde_lp,bench_latency_cycles,4164
fde_lp,bench_periodic_hold_cycles,0
fde_lp,cell_area_um2,12130.1
fde_lp,core_area_um2,39651.2
fde_lp,die_area_um2,40800.8
fde_lp,excepted_endpoints,1308
fde_lp,exceptions,16
fde_lp,hold_slack_ns,0.007973
fde_lp,max_delays_ns,15.8888
fde_lp,period_ns,0.8888
fde_lp,power_mw,107.428
fde_lp,setup_slack_ns,0.025601
fde_lp,synth_cells,59515
fde_lp,timed_endpoints,52048
fde_lp,wire_length_um,395706
fde_lp_metal,bench_boundary_cost_cycles,2445
fde_lp_metal,bench_boundary_cost_cycles_2618,2095
fde_lp_metal,bench_boundary_cost_cycles_3000,1437
fde_lp_metal,bench_boundary_cost_cycles_5000,0
fde_lp_metal,bench_boundary_interval_cycles,4493
fde_lp_metal,bench_cycles_per_pair,2048
fde_lp_metal,bench_idle_hold_cycles,0
fde_lp_metal,bench_last_beat_wait_cycles,0
fde_lp_metal,bench_latency_cycles,4164
fde_lp_metal,bench_periodic_hold_cycles,0
fde_lp_metal,cell_area_um2,12130.1
fde_lp_metal,core_area_um2,39651.2
fde_lp_metal,die_area_um2,40800.8
fde_lp_metal,excepted_endpoints,1308
fde_lp_metal,exceptions,16
fde_lp_metal,hold_slack_ns,0.005164
fde_lp_metal,max_delays_ns,15.8888
fde_lp_metal,period_ns,0.8888
fde_lp_metal,power_mw,107.429
fde_lp_metal,setup_slack_ns,0.025601
fde_lp_metal,synth_cells,59967
fde_lp_metal,timed_endpoints,52048
fde_lp_metal,wire_length_um,396084
fde_square,bench_boundary_cost_cycles,2445
fde_square,bench_boundary_cost_cycles_2618,2095
fde_square,bench_boundary_cost_cycles_3000,1437
fde_square,bench_boundary_cost_cycles_5000,0
fde_square,bench_boundary_interval_cycles,4493
fde_square,bench_cycles_per_pair,2048
fde_square,bench_idle_hold_cycles,0
fde_square,bench_last_beat_wait_cycles,0
fde_square,bench_latency_cycles,4164
fde_square,bench_periodic_hold_cycles,0
fde_square,cell_area_um2,12104.3
fde_square,core_area_um2,39704.5
fde_square,die_area_um2,40787.8
fde_square,excepted_endpoints,1308
fde_square,exceptions,16
fde_square,hold_slack_ns,0.00203
fde_square,max_delays_ns,15.8888
fde_square,period_ns,0.8888
fde_square,power_mw,108.827
fde_square,setup_slack_ns,0.027988
fde_square,synth_cells,59967
fde_square,timed_endpoints,52048
fde_square,wire_length_um,433722
fde_square_b,bench_boundary_cost_cycles,2445
fde_square_b,bench_boundary_cost_cycles_2618,2095
fde_square_b,bench_boundary_cost_cycles_3000,1437
fde_square_b,bench_boundary_cost_cycles_5000,0
fde_square_b,bench_boundary_interval_cycles,4493
fde_square_b,bench_cycles_per_pair,2048
fde_square_b,bench_idle_hold_cycles,0
fde_square_b,bench_last_beat_wait_cycles,0
fde_square_b,bench_latency_cycles,4164
fde_square_b,bench_periodic_hold_cycles,0
fde_square_b,cell_area_um2,11410.8
fde_square_b,core_area_um2,39704.5
fde_square_b,die_area_um2,40787.8
fde_square_b,excepted_endpoints,1308
fde_square_b,exceptions,16
fde_square_b,hold_slack_ns,0.00882
fde_square_b,max_delays_ns,15.8888
fde_square_b,period_ns,0.8888
fde_square_b,power_mw,106.394
fde_square_b,setup_slack_ns,0.02449
fde_square_b,synth_cells,59967
fde_square_b,timed_endpoints,52048
fde_square_b,wire_length_um,388661
