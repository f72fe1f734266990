name,figure,value
mudanjiang_idc,bench_cycles,17708
mudanjiang_idc,bench_lanes,28
mudanjiang_idc,bench_llr_gsps,41.2877
mudanjiang_idc,bench_llr_latency_cycles,7
mudanjiang_idc,bench_workload_beats,14643
mudanjiang_idc,bench_workload_end_ns,12000.6
mudanjiang_idc,bench_workload_start_ns,2073.3
mudanjiang_idc,cell_area_um2,8701.78
mudanjiang_idc,core_area_um2,28637.5
mudanjiang_idc,die_area_um2,30158.4
mudanjiang_idc,excepted_endpoints,1604
mudanjiang_idc,exceptions,21
mudanjiang_idc,hold_slack_ns,0.008369
mudanjiang_idc,llr_gsps_per_lane,1.47456
mudanjiang_idc,llr_latency_spread_cycles,0
mudanjiang_idc,max_delays_ns,0.678
mudanjiang_idc,period_ns,0.678168
mudanjiang_idc,power_mw,70.5404
mudanjiang_idc,setup_slack_ns,0.013138
mudanjiang_idc,synth_cells,49364
mudanjiang_idc,timed_endpoints,59161
mudanjiang_idc,wire_length_um,474079
