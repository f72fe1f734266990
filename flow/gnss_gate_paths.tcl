source flow/config.tcl
source flow/lib.tcl

# C1: setup and hold into the GNSS gate register through each input of the gate that joins the tail term to
# C0's gate value, at SS and FF
set stage $::env(TIMING_STAGE)
set_thread_count $threads
read_libraries {SS FF}
read_db $build/$stage/$top.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $build/$stage/$top.spef
}

set endpoint [get_pins {u_predictor.blank_gate[3]$_DFF_P_/D}]
set output [get_pins -of_objects [get_nets eco_gnss_gate_next] -filter "direction == output"]
if {[llength $output] != 1} {
  error "gnss gate paths: no join gate drives eco_gnss_gate_next"
}
set join [get_full_name [get_cells -of_objects $output]]
set reports $build/$stage/timing
file mkdir $reports
foreach corner {SS FF} {
  foreach {kind delay} {setup max hold min} {
    foreach {term pin} [list "C0's value" $join/A "tail term" $join/B] {
      set path [lindex [find_timing_paths -path_delay $delay -through [get_pins $pin] -to $endpoint \
        -scenes $corner -sort_by_slack] 0]
      if {$path eq ""} {
        error "gnss gate paths: no $kind path through $pin at $corner"
      }
      puts [format "gnss gate: %s %-5s %-10s slack %7.1f ps from %s" $corner $kind $term \
        [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
    report_checks -path_delay $delay -through [get_pins $join/B] -to $endpoint -scenes $corner \
      -fields {slew cap fanout} > $reports/gnss_tail_${corner}_$kind.txt
  }
}
