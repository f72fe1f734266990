source flow/config.tcl
source flow/lib.tcl

# worst setup and hold through the nets that a metal change made, at the slow and the fast corner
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

set nets [get_nets eco_*]
if {[llength $nets] == 0} {
  error "eco paths: no nets of a metal change in $build/$stage"
}
set pins [get_pins -of_objects $nets -filter "direction == output"]
set reports $build/$stage/timing
file mkdir $reports
set endpoints {}
foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
  if {[string match */D [get_full_name $pin]]} {
    lappend endpoints $pin
  }
}
if {[llength $endpoints] == 0} {
  error "eco paths: the new nets reach no register"
}
foreach corner {SS FF} {
  foreach {kind delay} {setup max hold min} {
    foreach endpoint $endpoints {
      set path [lindex [find_timing_paths -path_delay $delay -to $endpoint -scenes $corner -sort_by_slack] 0]
      if {$path eq ""} {
        error "eco paths: no $kind path to [get_full_name $endpoint] at $corner"
      }
      puts [format "eco paths: %s %-5s slack %7.1f ps from %s to %s" $corner $kind [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name $endpoint]]
    }
    report_checks -path_delay $delay -through $pins -scenes $corner -group_path_count 5 -fields {slew cap fanout} \
      > $reports/eco_${corner}_$kind.txt
  }
}
