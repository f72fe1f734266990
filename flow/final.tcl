source flow/config.tcl
source flow/lib.tcl

open_stage eco SS
file mkdir $build/final

# decaps and fillers go in once the wires stand; the check below sees the decaps' metal against them
filler_placement $fill_cells
global_connect
check_placement

drt::check_drc -output_file $build/final/drc.rpt
set violations [count_violations $build/final/drc.rpt]
set faults [check_wiring]
puts "final: $violations router violations, $faults wiring faults"
if {$violations > 0 || $faults > 0} {
  error "final: the routed layout is not clean"
}

save_stage final

# the kit has one set of extraction rules, so the corners share these parasitics
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final/$top.spef
