source flow/config.tcl
source flow/lib.tcl

# one mode at its corners, on the parasitics extracted from the final layout
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
set_thread_count $threads
read_libraries $final_corners
read_db $build/$stage/$top.odb
set ::clock_tree_built 1
read_sdc [dict get $modes $mode]
set_propagated_clock [all_clocks]
foreach corner $final_corners {
  read_spef -corner $corner $build/$stage/$top.spef
}
report_parasitic_annotation

# insertion delay and skew over the clock pins of each clock, rising edges
proc report_latencies {mode corner report} {
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set found 0
  set clock ""
  foreach line $lines {
    if {[regexp {^Clock (\S+)} $line -> name]} {
      set clock $name
      set edge ""
    } elseif {[regexp {^(rise|fall) -> } $line -> edge]} {
    } elseif {$clock ne "" && $edge eq "rise" && [regexp {^ *([-\d.]+) +([-\d.]+) latency$} $line -> early late]} {
    } elseif {$clock ne "" && $edge eq "rise" && [regexp {^ *([-\d.]+) skew$} $line -> skew]} {
      puts [format "timing: %-5s %-2s clock %-16s insertion %6.1f to %6.1f ps, skew %5.1f ps" $mode $corner $clock \
        $early $late $skew]
      set clock ""
      incr found
    }
  }
  if {$found == 0} {
    error "timing: no clock latency in $report"
  }
}

set reports $build/$stage/timing
file mkdir $reports
set failing {}
foreach corner $final_corners {
  set setup [worst_slack -max -scene $corner]
  set hold [worst_slack -min -scene $corner]
  if {$setup < 0 || $hold < 0} {
    lappend failing $corner
  }
  puts [format "timing: %-5s %-2s setup %7.1f ps, tns %8.1f ps, hold %7.1f ps, tns %8.1f ps" $mode $corner \
    $setup [total_negative_slack -max -scene $corner] $hold [total_negative_slack -min -scene $corner]]
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} \
    > $reports/${mode}_${corner}_setup.txt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew cap fanout} \
    > $reports/${mode}_${corner}_hold.txt
  report_clock_skew -scenes $corner > $reports/${mode}_${corner}_skew.txt
  report_clock_latency -scenes $corner > $reports/${mode}_${corner}_latency.txt
  report_latencies $mode $corner $reports/${mode}_${corner}_latency.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${mode}_limits.txt
set limits [limit_violations]
puts "timing: $mode $limits limit violations"
if {[llength $failing] || $limits} {
  puts "timing: FAIL: $mode misses at [join $failing {, }] with $limits limit violations"
  exit 1
}
