source flow/config.tcl
source flow/lib.tcl
source flow/eco_trim.tcl

open_stage route {SS FF} 1
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build/eco

extract_parasitics -for_timing -ext_model_file $extraction_rules
lassign [report_scenes eco [scene_names]] setup hold
set limits [limit_violations]
puts [format "eco: routed, setup %.1f ps, hold %.1f ps, %d limit violations" $setup $hold $limits]

# Clock buffers resized in place, their neighbours legalized around them and their nets routed again. This comes
# first, so that the repairs below see the clock that the resize leaves (D0 after the resize: -3.8 ps in run 37,
# when the resize came last).
if {[llength $eco_clock_resize]} {
  set resized {}
  foreach {name master} $eco_clock_resize {
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
      error "eco: no clock buffer $name to resize"
    }
    replace_cell $name $master
    lappend resized $name
  }
  trim_legalize $resized $build/eco/clock_route_drc.rpt
  check_placement
  extract_parasitics -for_timing -ext_model_file $extraction_rules
  lassign [report_scenes eco [scene_names]] setup hold
  puts [format "eco: %d clock buffers resized, setup %.1f ps, hold %.1f ps, %d limit violations" \
    [llength $resized] $setup $hold [limit_violations]]
}

# repair only what the routed design still misses; a clean database passes unchanged
# a second pass where the first leaves misses, as its own hold buffers can leave room for more; rounds go on for
# any gain (without that, E0's repair in run 31 stopped at -32.7 ps after a first round that fell short)
if {$setup < 0 || $hold < $eco_hold_margin || $limits > 0} {
  for {set pass 0} {$pass < 2 && ($setup < 0 || $hold < $eco_hold_margin || [limit_violations] > 0)} {incr pass} {
    repair_routed_timing -all_gains -more_rounds -hold_margin $eco_hold_margin \
      -extract_args [list -ext_model_file $extraction_rules] \
      -route_args [list -output_drc $build/eco/route_drc.rpt]
    extract_parasitics -for_timing -ext_model_file $extraction_rules
    lassign [report_scenes eco [scene_names]] setup hold
    puts [format "eco: repaired, setup %.1f ps, hold %.1f ps, %d limit violations" $setup $hold [limit_violations]]
  }
} else {
  puts "eco: nothing to repair"
}

# port inputs outside their window, and paths short of setup, retune their cells' threshold voltage, without
# new wires (flow/eco_trim.tcl, read at the start)
proc retune {} {
  global eco_hold_margin eco_port_setup_margin setup hold
  for {set pass 0} {$pass < 4 && ($setup < $eco_port_setup_margin || $hold < $eco_hold_margin)} {incr pass} {
    if {[trim_port_windows $eco_hold_margin $eco_port_setup_margin] == 0} {
      break
    }
    lassign [report_scenes eco [scene_names]] setup hold
    puts [format "eco: retuned, setup %.1f ps, hold %.1f ps, %d limit violations" $setup $hold [limit_violations]]
  }
}
retune

# port inputs still short of hold with 35 ps of setup to spare get a buffer at their register, legalized among
# the cells of logic and routed by the repair below
set added {}
if {$hold < $eco_hold_margin} {
  set added [trim_hold_buffers $eco_hold_margin 35]
  if {[llength $added] > 0} {
    trim_legalize $added $build/eco/hold_route_drc.rpt
    check_placement
    extract_parasitics -for_timing -ext_model_file $extraction_rules
    lassign [report_scenes eco [scene_names]] setup hold
  }
}

# registers still short of setup, whose launched paths and hold have room, get a later clock
source flow/eco_skew.tcl

# a last repair where the retune leaves a narrow miss, on the retuned cells' timing, then a last retune
if {$setup < 0 || $hold < $eco_hold_margin || [limit_violations] > 0} {
  repair_routed_timing -all_gains -more_rounds -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $extraction_rules] \
    -route_args [list -output_drc $build/eco/route_drc.rpt]
  extract_parasitics -for_timing -ext_model_file $extraction_rules
  lassign [report_scenes eco [scene_names]] setup hold
  puts [format "eco: repaired after the retune, setup %.1f ps, hold %.1f ps, %d limit violations" $setup $hold \
    [limit_violations]]
  retune
}

# the test controls' nets, which the constants hide from the repairs above
source flow/eco_test_slew.tcl

drt::check_drc -output_file $build/eco/drc.rpt
puts "eco: [count_violations $build/eco/drc.rpt] violations, [check_wiring] wiring faults"

save_stage eco
