source flow/config.tcl
source flow/lib.tcl

set database $::env(VIEWS_DB)
set views $::env(VIEWS_OUT)
set_thread_count $threads
read_libraries $final_corners
read_db $database/$top.odb
read_modes

# The M7 stripes are kept for the top's feedthroughs. Their blockages would become obstructions of the
# abstract, so they are taken out of this session's copy before it is written.
set block [ord::get_db_block]
set height [[$block getDieArea] dy]
set dropped 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [$box dy] == $height} {
    odb::dbObstruction_destroy $obstruction
    incr dropped
  }
}
puts "views: $dropped M7 stripes left open in the abstract"
write_abstract_lef $views/$top.lef

# fill and taps carry no signal
write_verilog -remove_cells [concat $fill_cells $tap_master] $views/$top.v

foreach {mode sdc} $modes {
  write_sdc -mode $mode $views/${top}_$mode.sdc
}

# the kit has one extraction rules file with a single process model, so every corner gets the same parasitics
read_rc
extract_parasitics -ext_model_file $extraction_rules
foreach corner $final_corners {
  write_spef $views/${top}_$corner.spef
}
