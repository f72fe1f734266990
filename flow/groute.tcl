source flow/config.tcl
source flow/lib.tcl

open_stage cts {SS FF} 1
set_routing_layers -signal $signal_layers -clock $clock_layers

file mkdir $build/groute
global_route -guide_file $build/groute/$top.guide -congestion_report_file $build/groute/congestion.rpt -verbose

estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/groute/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $build/groute/hold_paths.txt
report_checks -path_delay max -path_group core_clk -format slack_only
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage groute
