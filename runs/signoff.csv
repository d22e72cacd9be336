name,figure,value
detpost,bench_busy_end_ns,58364
detpost,bench_idle_end_ns,79369
detpost,bench_ingress_stall_cycles,0
detpost,bench_nms_excess_cycles,-59
detpost,bench_sort_width,16
detpost,bench_survivors,4096
detpost,bench_topk_cycles,2217
detpost,cell_area_um2,15750.3
detpost,core_area_um2,69013.6
detpost,die_area_um2,71439.7
detpost,excepted_endpoints,1792
detpost,exceptions,22
detpost,hold_slack_ns,0.008624
detpost,max_delays_ns,0.673
detpost,period_ns,0.673
detpost,power_mw,96.5201
detpost,setup_slack_ns,0.015115
detpost,synth_cells,83078
detpost,timed_endpoints,81914
detpost,topk_cycles_times_width,35472
detpost,wire_length_um,852859
