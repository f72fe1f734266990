source flow/config.tcl
source flow/lib.tcl

# worst setup and hold through the timeline register files, at the slow and the fast corner
set_thread_count $threads
read_libraries {SS FF}
read_db $build/final/$top.odb
set ::clock_tree_built 1
read_sdc [dict get $modes func]
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $build/final/$top.spef
}

set files [get_cells -hierarchical *u_store.memory -filter "ref_name == fakeregfile_128x64"]
if {[llength $files] != 8} {
  error "register-file paths: [llength $files] register files in $build/final, 8 expected"
}
set inputs [get_pins -of_objects $files -filter "direction == input"]
set outputs [get_pins -of_objects $files -filter "direction == output"]
set reports $build/final/timing
file mkdir $reports

proc worst {label corner delay args} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 \
    -endpoint_path_count 1 {*}$args] 0]
  if {$path eq ""} {
    error "register-file paths: no path for $label at $corner"
  }
  puts [format "register-file paths: %s %-32s %7.1f ps from %s to %s" $corner $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

foreach {corner delay kind} {SS max setup FF max setup SS min hold FF min hold} {
  worst "$kind from the reads" $corner $delay -through $outputs
  worst "$kind into the pins" $corner $delay -to $inputs
  report_checks -path_delay $delay -corner $corner -through $outputs -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/regfile_read_${corner}_$kind.txt
  report_checks -path_delay $delay -corner $corner -to $inputs -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/regfile_write_${corner}_$kind.txt
}
