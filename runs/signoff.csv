name,figure,value
fde,bench_boundary_cost_cycles,3584
fde,bench_boundary_interval_cycles,5632
fde,bench_cycles_per_pair,2048
fde,bench_latency_cycles,4278
fde,bench_window_wait_cycles,332
fde,cell_area_um2,11158.9
fde,core_area_um2,39651.2
fde,die_area_um2,40800.8
fde,excepted_endpoints,5250
fde,exceptions,16
fde,hold_slack_ns,0.010227
fde,max_delays_ns,15.8888
fde,period_ns,0.8888
fde,power_mw,128.504
fde,setup_slack_ns,0.033207
fde,synth_cells,58372
fde,timed_endpoints,51382
fde,wire_length_um,380759
