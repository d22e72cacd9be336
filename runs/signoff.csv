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
detpost_1634,bench_busy_end_ns,54272
detpost_1634,bench_idle_end_ns,75277
detpost_1634,bench_ingress_stall_cycles,0
detpost_1634,bench_nms_excess_cycles,-59
detpost_1634,bench_sort_width,16
detpost_1634,bench_survivors,4096
detpost_1634,bench_topk_cycles,2217
detpost_1634,cell_area_um2,15510.2
detpost_1634,core_area_um2,69013.6
detpost_1634,die_area_um2,71439.7
detpost_1634,excepted_endpoints,1804
detpost_1634,exceptions,22
detpost_1634,hold_slack_ns,0.004542
detpost_1634,max_delays_ns,0.612
detpost_1634,period_ns,0.612
detpost_1634,power_mw,105.371
detpost_1634,setup_slack_ns,0.009293
detpost_1634,synth_cells,82944
detpost_1634,timed_endpoints,82638
detpost_1634,topk_cycles_times_width,35472
detpost_1634,wire_length_um,867719
detpost_1634_eco1,bench_busy_end_ns,54272
detpost_1634_eco1,bench_idle_end_ns,75277
detpost_1634_eco1,bench_ingress_stall_cycles,0
detpost_1634_eco1,bench_nms_excess_cycles,-59
detpost_1634_eco1,bench_sort_width,16
detpost_1634_eco1,bench_survivors,4096
detpost_1634_eco1,bench_topk_cycles,2217
detpost_1634_eco1,cell_area_um2,15510.2
detpost_1634_eco1,core_area_um2,69013.6
detpost_1634_eco1,die_area_um2,71439.7
detpost_1634_eco1,excepted_endpoints,1804
detpost_1634_eco1,exceptions,22
detpost_1634_eco1,hold_slack_ns,0.006114
detpost_1634_eco1,max_delays_ns,0.612
detpost_1634_eco1,period_ns,0.612
detpost_1634_eco1,power_mw,104.162
detpost_1634_eco1,setup_slack_ns,0.00955
detpost_1634_eco1,synth_cells,82944
detpost_1634_eco1,timed_endpoints,82638
detpost_1634_eco1,topk_cycles_times_width,35472
detpost_1634_eco1,wire_length_um,867719
detpost_1634_eco2,bench_busy_end_ns,54272
detpost_1634_eco2,bench_idle_end_ns,75277
detpost_1634_eco2,bench_ingress_stall_cycles,0
detpost_1634_eco2,bench_nms_excess_cycles,-59
detpost_1634_eco2,bench_sort_width,16
detpost_1634_eco2,bench_survivors,4096
detpost_1634_eco2,bench_topk_cycles,2217
detpost_1634_eco2,cell_area_um2,15519.7
detpost_1634_eco2,core_area_um2,69013.6
detpost_1634_eco2,die_area_um2,71439.7
detpost_1634_eco2,excepted_endpoints,1804
detpost_1634_eco2,exceptions,22
detpost_1634_eco2,hold_slack_ns,0.006114
detpost_1634_eco2,max_delays_ns,0.612
detpost_1634_eco2,period_ns,0.612
detpost_1634_eco2,power_mw,104.165
detpost_1634_eco2,setup_slack_ns,0.009506
detpost_1634_eco2,synth_cells,83006
detpost_1634_eco2,timed_endpoints,82642
detpost_1634_eco2,topk_cycles_times_width,35472
detpost_1634_eco2,wire_length_um,870150
detpost_eco1,bench_busy_end_ns,58364
detpost_eco1,bench_idle_end_ns,79369
detpost_eco1,bench_ingress_stall_cycles,0
detpost_eco1,bench_nms_excess_cycles,-59
detpost_eco1,bench_sort_width,16
detpost_eco1,bench_survivors,4096
detpost_eco1,bench_topk_cycles,2217
detpost_eco1,cell_area_um2,15750.3
detpost_eco1,core_area_um2,69013.6
detpost_eco1,die_area_um2,71439.7
detpost_eco1,excepted_endpoints,1792
detpost_eco1,exceptions,22
detpost_eco1,hold_slack_ns,0.008624
detpost_eco1,max_delays_ns,0.673
detpost_eco1,period_ns,0.673
detpost_eco1,power_mw,96.5226
detpost_eco1,setup_slack_ns,0.015115
detpost_eco1,synth_cells,83078
detpost_eco1,timed_endpoints,81914
detpost_eco1,topk_cycles_times_width,35472
detpost_eco1,wire_length_um,852859
detpost_eco2,bench_busy_end_ns,58364
detpost_eco2,bench_idle_end_ns,79369
detpost_eco2,bench_ingress_stall_cycles,0
detpost_eco2,bench_nms_excess_cycles,-59
detpost_eco2,bench_sort_width,16
detpost_eco2,bench_survivors,4096
detpost_eco2,bench_topk_cycles,2217
detpost_eco2,cell_area_um2,15755.3
detpost_eco2,core_area_um2,69013.6
detpost_eco2,die_area_um2,71439.7
detpost_eco2,excepted_endpoints,1796
detpost_eco2,exceptions,22
detpost_eco2,hold_slack_ns,0.008624
detpost_eco2,max_delays_ns,0.673
detpost_eco2,period_ns,0.673
detpost_eco2,power_mw,96.5264
detpost_eco2,setup_slack_ns,0.015115
detpost_eco2,synth_cells,82867
detpost_eco2,timed_endpoints,81926
detpost_eco2,topk_cycles_times_width,35472
detpost_eco2,wire_length_um,854047
detpost_eco3,bench_busy_end_ns,58364
detpost_eco3,bench_idle_end_ns,79369
detpost_eco3,bench_ingress_stall_cycles,0
detpost_eco3,bench_nms_excess_cycles,-59
detpost_eco3,bench_sort_width,16
detpost_eco3,bench_survivors,4096
detpost_eco3,bench_topk_cycles,2217
detpost_eco3,cell_area_um2,15765.9
detpost_eco3,core_area_um2,69013.6
detpost_eco3,die_area_um2,71439.7
detpost_eco3,excepted_endpoints,1796
detpost_eco3,exceptions,22
detpost_eco3,hold_slack_ns,0.008624
detpost_eco3,max_delays_ns,0.673
detpost_eco3,period_ns,0.673
detpost_eco3,power_mw,96.5302
detpost_eco3,setup_slack_ns,0.015115
detpost_eco3,synth_cells,82792
detpost_eco3,timed_endpoints,81930
detpost_eco3,topk_cycles_times_width,35472
detpost_eco3,wire_length_um,857089
