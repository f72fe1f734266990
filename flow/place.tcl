source flow/config.tcl
source flow/lib.tcl
source flow/scan.tcl
source flow/spare.tcl

open_stage pdn SS
file mkdir $build/place
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

insert_spares $build/place/spares.txt
global_connect
scan_stitch $build/place/scan_chains.txt

repair_design
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $build/place/setup_paths.txt
report_checks -path_delay max -path_group core_clk -group_path_count 20 -format end > $build/place/core_endpoints.txt
report_checks -path_delay max -path_group core_clk -format slack_only
report_worst_slack -max
report_tns
report_design_area

save_stage place
