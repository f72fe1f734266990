source flow/config.tcl
source flow/lib.tcl

open_stage groute {SS FF} 1
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build/route

detailed_route -output_drc $build/route/drc.rpt -verbose 1

# the checker also counts what the router passes over among cells, blockages and supplies
drt::check_drc -output_file $build/route/drc_check.rpt
set violations [count_violations $build/route/drc_check.rpt]
set faults [check_wiring]
puts "route: $violations violations, $faults wiring faults"

save_stage route
