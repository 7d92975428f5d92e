name,figure,value
dmt,bench_credit_return_limit_cycles,2
dmt,bench_l4_triangle_cycles,153
dmt,bench_lane_latency_cycles,11
dmt,bench_steady_end_ns,5985.7
dmt,bench_steady_start_ns,3100.1
dmt,cell_area_um2,11088.6
dmt,core_area_um2,25875.5
dmt,die_area_um2,27378.7
dmt,excepted_endpoints,90
dmt,exceptions,9
dmt,hold_slack_ns,0.007644
dmt,max_delays_ns,0.943
dmt,period_ns,0.943
dmt,power_mw,58.0627
dmt,setup_slack_ns,0.018843
dmt,synth_cells,64189
dmt,timed_endpoints,54458
dmt,wire_length_um,437694
dmt-fast,bench_credit_return_limit_cycles,2
dmt-fast,bench_l4_triangle_cycles,153
dmt-fast,bench_lane_latency_cycles,11
dmt-fast,bench_steady_end_ns,5664.6
dmt-fast,bench_steady_start_ns,2935.1
dmt-fast,cell_area_um2,11500.3
dmt-fast,core_area_um2,25875.5
dmt-fast,die_area_um2,27378.7
dmt-fast,excepted_endpoints,90
dmt-fast,exceptions,9
dmt-fast,hold_slack_ns,0.006496
dmt-fast,max_delays_ns,0.892
dmt-fast,period_ns,0.892
dmt-fast,power_mw,62.3249
dmt-fast,setup_slack_ns,0.022692
dmt-fast,synth_cells,64009
dmt-fast,timed_endpoints,54458
dmt-fast,wire_length_um,448368
dmt-metal,bench_credit_return_limit_cycles,2
dmt-metal,bench_l4_triangle_cycles,153
dmt-metal,bench_lane_latency_cycles,11
dmt-metal,bench_steady_end_ns,5985.7
dmt-metal,bench_steady_start_ns,3100.1
dmt-metal,cell_area_um2,11329.1
dmt-metal,core_area_um2,25875.5
dmt-metal,die_area_um2,27378.7
dmt-metal,excepted_endpoints,90
dmt-metal,exceptions,9
dmt-metal,hold_slack_ns,0.00763
dmt-metal,max_delays_ns,0.943
dmt-metal,period_ns,0.943
dmt-metal,power_mw,56.9724
dmt-metal,setup_slack_ns,0.002343
dmt-metal,synth_cells,62701
dmt-metal,timed_endpoints,54458
dmt-metal,wire_length_um,440053
dmt-power,bench_credit_return_limit_cycles,2
dmt-power,bench_l4_triangle_cycles,153
dmt-power,bench_lane_latency_cycles,11
dmt-power,bench_steady_end_ns,5985.7
dmt-power,bench_steady_start_ns,3100.1
dmt-power,cell_area_um2,11035.3
dmt-power,core_area_um2,25875.5
dmt-power,die_area_um2,27378.7
dmt-power,excepted_endpoints,90
dmt-power,exceptions,9
dmt-power,hold_slack_ns,0.007495
dmt-power,max_delays_ns,0.943
dmt-power,period_ns,0.943
dmt-power,power_mw,56.9646
dmt-power,setup_slack_ns,0.002933
dmt-power,synth_cells,64189
dmt-power,timed_endpoints,54458
dmt-power,wire_length_um,437382
dmt-spare,bench_credit_return_limit_cycles,2
dmt-spare,bench_l4_triangle_cycles,153
dmt-spare,bench_lane_latency_cycles,11
dmt-spare,bench_steady_end_ns,5985.7
dmt-spare,bench_steady_start_ns,3100.1
dmt-spare,cell_area_um2,11329.1
dmt-spare,core_area_um2,25875.5
dmt-spare,die_area_um2,27378.7
dmt-spare,excepted_endpoints,90
dmt-spare,exceptions,9
dmt-spare,hold_slack_ns,0.007494
dmt-spare,max_delays_ns,0.943
dmt-spare,period_ns,0.943
dmt-spare,power_mw,56.9708
dmt-spare,setup_slack_ns,0.002812
dmt-spare,synth_cells,64189
dmt-spare,timed_endpoints,54458
dmt-spare,wire_length_um,439297
