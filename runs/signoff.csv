name,figure,value
mudanjiang_idc,bench_cycles,17708
mudanjiang_idc,bench_lanes,28
mudanjiang_idc,bench_llr_gsps,41.2877
mudanjiang_idc,bench_llr_latency_cycles,7
mudanjiang_idc,bench_workload_beats,14643
mudanjiang_idc,bench_workload_end_ns,12000.6
mudanjiang_idc,bench_workload_start_ns,2073.3
mudanjiang_idc,cell_area_um2,13195
mudanjiang_idc,core_area_um2,28637.5
mudanjiang_idc,die_area_um2,30158.4
mudanjiang_idc,excepted_endpoints,1614
mudanjiang_idc,exceptions,21
mudanjiang_idc,hold_slack_ns,0.005341
mudanjiang_idc,llr_gsps_per_lane,1.47456
mudanjiang_idc,llr_latency_spread_cycles,0
mudanjiang_idc,max_delays_ns,0.678
mudanjiang_idc,period_ns,0.678168
mudanjiang_idc,power_mw,78.4567
mudanjiang_idc,setup_slack_ns,0.012737
mudanjiang_idc,synth_cells,77105
mudanjiang_idc,timed_endpoints,83103
mudanjiang_idc,wire_length_um,593277
mudanjiang_idc_a1-change_1,bench_cycles,17708
mudanjiang_idc_a1-change_1,bench_lanes,28
mudanjiang_idc_a1-change_1,bench_llr_gsps,41.2877
mudanjiang_idc_a1-change_1,bench_llr_latency_cycles,7
mudanjiang_idc_a1-change_1,bench_workload_beats,14643
mudanjiang_idc_a1-change_1,bench_workload_end_ns,12000.6
mudanjiang_idc_a1-change_1,bench_workload_start_ns,2073.3
mudanjiang_idc_a1-change_1,cell_area_um2,13195
mudanjiang_idc_a1-change_1,core_area_um2,28637.5
mudanjiang_idc_a1-change_1,die_area_um2,30158.4
mudanjiang_idc_a1-change_1,excepted_endpoints,1614
mudanjiang_idc_a1-change_1,exceptions,21
mudanjiang_idc_a1-change_1,hold_slack_ns,0.005341
mudanjiang_idc_a1-change_1,llr_gsps_per_lane,1.47456
mudanjiang_idc_a1-change_1,llr_latency_spread_cycles,0
mudanjiang_idc_a1-change_1,max_delays_ns,0.678
mudanjiang_idc_a1-change_1,period_ns,0.678168
mudanjiang_idc_a1-change_1,power_mw,78.4563
mudanjiang_idc_a1-change_1,setup_slack_ns,0.012737
mudanjiang_idc_a1-change_1,synth_cells,77417
mudanjiang_idc_a1-change_1,timed_endpoints,83103
mudanjiang_idc_a1-change_1,wire_length_um,593314
mudanjiang_idc_a1-change_2,bench_cycles,17708
mudanjiang_idc_a1-change_2,bench_lanes,28
mudanjiang_idc_a1-change_2,bench_llr_gsps,41.2877
mudanjiang_idc_a1-change_2,bench_llr_latency_cycles,7
mudanjiang_idc_a1-change_2,bench_workload_beats,14643
mudanjiang_idc_a1-change_2,bench_workload_end_ns,12000.6
mudanjiang_idc_a1-change_2,bench_workload_start_ns,2073.3
mudanjiang_idc_a1-change_2,cell_area_um2,13195
mudanjiang_idc_a1-change_2,core_area_um2,28637.5
mudanjiang_idc_a1-change_2,die_area_um2,30158.4
mudanjiang_idc_a1-change_2,excepted_endpoints,1614
mudanjiang_idc_a1-change_2,exceptions,21
mudanjiang_idc_a1-change_2,hold_slack_ns,0.005139
mudanjiang_idc_a1-change_2,llr_gsps_per_lane,1.47456
mudanjiang_idc_a1-change_2,llr_latency_spread_cycles,0
mudanjiang_idc_a1-change_2,max_delays_ns,0.678
mudanjiang_idc_a1-change_2,period_ns,0.678168
mudanjiang_idc_a1-change_2,power_mw,78.4611
mudanjiang_idc_a1-change_2,setup_slack_ns,0.012737
mudanjiang_idc_a1-change_2,synth_cells,77691
mudanjiang_idc_a1-change_2,timed_endpoints,83105
mudanjiang_idc_a1-change_2,wire_length_um,595175
mudanjiang_idc_b0,bench_cycles,17708
mudanjiang_idc_b0,bench_lanes,28
mudanjiang_idc_b0,bench_llr_gsps,41.2877
mudanjiang_idc_b0,bench_llr_latency_cycles,7
mudanjiang_idc_b0,bench_workload_beats,14643
mudanjiang_idc_b0,bench_workload_end_ns,12000.6
mudanjiang_idc_b0,bench_workload_start_ns,2073.3
mudanjiang_idc_b0,cell_area_um2,12177.8
mudanjiang_idc_b0,core_area_um2,28637.5
mudanjiang_idc_b0,die_area_um2,30158.4
mudanjiang_idc_b0,excepted_endpoints,1614
mudanjiang_idc_b0,exceptions,21
mudanjiang_idc_b0,hold_slack_ns,0.005488
mudanjiang_idc_b0,llr_gsps_per_lane,1.47456
mudanjiang_idc_b0,llr_latency_spread_cycles,0
mudanjiang_idc_b0,max_delays_ns,0.678
mudanjiang_idc_b0,period_ns,0.678168
mudanjiang_idc_b0,power_mw,60.1512
mudanjiang_idc_b0,setup_slack_ns,0.010986
mudanjiang_idc_b0,synth_cells,64868
mudanjiang_idc_b0,timed_endpoints,84200
mudanjiang_idc_b0,wire_length_um,600112
mudanjiang_idc_c0,bench_cycles,17708
mudanjiang_idc_c0,bench_lanes,28
mudanjiang_idc_c0,bench_llr_gsps,41.2877
mudanjiang_idc_c0,bench_llr_latency_cycles,7
mudanjiang_idc_c0,bench_workload_beats,14643
mudanjiang_idc_c0,bench_workload_end_ns,12000.6
mudanjiang_idc_c0,bench_workload_start_ns,2073.3
mudanjiang_idc_c0,cell_area_um2,12041.8
mudanjiang_idc_c0,core_area_um2,25404.2
mudanjiang_idc_c0,die_area_um2,26859.9
mudanjiang_idc_c0,excepted_endpoints,1614
mudanjiang_idc_c0,exceptions,21
mudanjiang_idc_c0,hold_slack_ns,8.9e-05
mudanjiang_idc_c0,llr_gsps_per_lane,1.47456
mudanjiang_idc_c0,llr_latency_spread_cycles,0
mudanjiang_idc_c0,max_delays_ns,0.678
mudanjiang_idc_c0,period_ns,0.678168
mudanjiang_idc_c0,power_mw,60.1316
mudanjiang_idc_c0,setup_slack_ns,0.004315
mudanjiang_idc_c0,synth_cells,64868
mudanjiang_idc_c0,timed_endpoints,84197
mudanjiang_idc_c0,wire_length_um,632350
mudanjiang_idc_c1,bench_cycles,17708
mudanjiang_idc_c1,bench_lanes,28
mudanjiang_idc_c1,bench_llr_gsps,41.2877
mudanjiang_idc_c1,bench_llr_latency_cycles,7
mudanjiang_idc_c1,bench_workload_beats,14643
mudanjiang_idc_c1,bench_workload_end_ns,12000.6
mudanjiang_idc_c1,bench_workload_start_ns,2073.3
mudanjiang_idc_c1,cell_area_um2,12041.8
mudanjiang_idc_c1,core_area_um2,25404.2
mudanjiang_idc_c1,die_area_um2,26859.9
mudanjiang_idc_c1,excepted_endpoints,1614
mudanjiang_idc_c1,exceptions,21
mudanjiang_idc_c1,hold_slack_ns,7.5e-05
mudanjiang_idc_c1,llr_gsps_per_lane,1.47456
mudanjiang_idc_c1,llr_latency_spread_cycles,0
mudanjiang_idc_c1,max_delays_ns,0.678
mudanjiang_idc_c1,period_ns,0.678168
mudanjiang_idc_c1,power_mw,60.1353
mudanjiang_idc_c1,setup_slack_ns,0.004432
mudanjiang_idc_c1,synth_cells,65019
mudanjiang_idc_c1,timed_endpoints,84223
mudanjiang_idc_c1,wire_length_um,633419
mudanjiang_idc_d0,bench_cycles,17708
mudanjiang_idc_d0,bench_lanes,28
mudanjiang_idc_d0,bench_llr_gsps,41.2877
mudanjiang_idc_d0,bench_llr_latency_cycles,7
mudanjiang_idc_d0,bench_workload_beats,14643
mudanjiang_idc_d0,bench_workload_end_ns,12000.6
mudanjiang_idc_d0,bench_workload_start_ns,2073.3
mudanjiang_idc_d0,cell_area_um2,12139.6
mudanjiang_idc_d0,core_area_um2,25404.2
mudanjiang_idc_d0,die_area_um2,26859.9
mudanjiang_idc_d0,excepted_endpoints,1614
mudanjiang_idc_d0,exceptions,21
mudanjiang_idc_d0,hold_slack_ns,0.002185
mudanjiang_idc_d0,llr_gsps_per_lane,1.47456
mudanjiang_idc_d0,llr_latency_spread_cycles,0
mudanjiang_idc_d0,max_delays_ns,0.678
mudanjiang_idc_d0,period_ns,0.678168
mudanjiang_idc_d0,power_mw,60.3891
mudanjiang_idc_d0,setup_slack_ns,0.005686
mudanjiang_idc_d0,synth_cells,65152
mudanjiang_idc_d0,timed_endpoints,84425
mudanjiang_idc_d0,wire_length_um,617243
mudanjiang_idc_e0,bench_cycles,20538
mudanjiang_idc_e0,bench_lanes,28
mudanjiang_idc_e0,bench_llr_gsps,48.169
mudanjiang_idc_e0,bench_llr_latency_cycles,7
mudanjiang_idc_e0,bench_workload_beats,17023
mudanjiang_idc_e0,bench_workload_end_ns,11933.8
mudanjiang_idc_e0,bench_workload_start_ns,2039.2
mudanjiang_idc_e0,cell_area_um2,13680.8
mudanjiang_idc_e0,core_area_um2,28637.5
mudanjiang_idc_e0,die_area_um2,30158.4
mudanjiang_idc_e0,excepted_endpoints,1614
mudanjiang_idc_e0,exceptions,21
mudanjiang_idc_e0,hold_slack_ns,0.005653
mudanjiang_idc_e0,llr_gsps_per_lane,1.72032
mudanjiang_idc_e0,llr_latency_spread_cycles,0
mudanjiang_idc_e0,max_delays_ns,0.581
mudanjiang_idc_e0,period_ns,0.581287
mudanjiang_idc_e0,power_mw,70.9067
mudanjiang_idc_e0,setup_slack_ns,0.000298
mudanjiang_idc_e0,synth_cells,74839
mudanjiang_idc_e0,timed_endpoints,91377
mudanjiang_idc_e0,wire_length_um,629921
