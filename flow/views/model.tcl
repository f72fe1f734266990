source flow/config.tcl
source flow/lib.tcl

# One corner a session: with several corners loaded, a model can take another corner's clock to output.
# The constraints are a copy without set_driving_cell, which the model would count into every arc.
set database $::env(VIEWS_DB)
set views $::env(VIEWS_OUT)
set corner $::env(VIEWS_CORNER)
set_thread_count $threads
read_libraries $corner
read_db $database/$top.odb
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $views/${top}_$corner.spef

write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
