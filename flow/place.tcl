source flow/config.tcl
source flow/lib.tcl
source flow/scan.tcl
source flow/spare.tcl

open_stage pdn SS
file mkdir $build/place
set_routing_layers -signal $signal_layers -clock $clock_layers

# The end carries of the connectivity trackers come from tie cells that revision A1 replaces in metal. Repair
# would fold the constant into the incrementers behind them, so the ties and their nets are kept as they are.
set end_carries [get_cells -quiet -hierarchical *u_end_carry*]
if {[llength $end_carries] != $end_carry_ties} {
  error "place: [llength $end_carries] end-carry ties, $end_carry_ties expected"
}
if {$end_carry_ties} {
  set_dont_touch $end_carries
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $end_carries -filter "direction == output"]]
}

global_placement -timing_driven -density $place_density

insert_spares $build/place/spares.txt
global_connect
scan_stitch $build/place/scan_chains.txt

# a buffer at every port that switches; the test controls are constants of the functional constraints, which
# buffer_ports passes over, so they get theirs by name and keep them through the repairs
buffer_ports
foreach port {scan_enable scan_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name ${port}_port -net_name ${port}_port]
  set_dont_touch [get_cells [get_full_name $buffer]]
}

repair_design
detailed_placement
check_placement

# with spare_hold the spares keep the places where they were legalized, since a later repair may place every
# cell again
if {$spare_hold} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $build/place/setup_paths.txt
report_checks -path_delay max -path_group core_clk -group_path_count 20 -format end > $build/place/core_endpoints.txt
report_checks -path_delay max -path_group core_clk -format slack_only
report_worst_slack -max
report_tns
report_design_area

save_stage place
