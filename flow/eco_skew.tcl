# Late clocks for registers that still capture short of setup
#
# Where the repairs and the retune leave setup misses, the capturing register may take a clock buffer of its own
# in front of its clock pin, so that its clock comes later, when the paths that it launches have room for that
# and its hold has room too. The tree cannot do this itself once it has clock gates: it gives no skew on purpose
# behind them (CTS-0925). C0 with the mend (run 38): two trackers' start_reached registers missed setup by 9.2
# and 3.8 ps after the retune, with their cells all of the fastest threshold voltage and a capture clock 6.6 ps
# earlier than the launch; the paths that they launch had 240 ps and more to spare, and their hold 30 ps.
# A layout that meets setup is left as it is.

# room that the launched paths and the hold must keep, and the buffers a register may take
set skew_launch_room 60
set skew_hold_room 15
set skew_most_buffers 2
set skew_buffer BUFx4_ASAP7_75t_L

proc skew_slack {delay scenes args} {
  set worst inf
  foreach scene $scenes {
    set paths [find_timing_paths -path_delay $delay -scenes $scene {*}$args -group_path_count 1]
    if {[llength $paths]} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}

# the register's clock pin and the instance, or "" for an endpoint that is not a register's data pin
proc skew_register {endpoint} {
  set name [get_full_name $endpoint]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      return [list $inst $iterm]
    }
  }
  return ""
}

set skew_added {}
set skew_nets {}
set skew_count [dict create]
for {set round 0} {$round < $skew_most_buffers && [worst_slack -max -scene SS] < 0} {incr round} {
  foreach path [find_timing_paths -path_delay max -scenes SS -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set found [skew_register $endpoint]
    if {$found eq ""} {
      continue
    }
    lassign $found inst clock_iterm
    set name [$inst getName]
    set cells [get_cells $name]
    set launch [skew_slack max {SS shift_SS} -from $cells]
    set hold [skew_slack min {FF shift_FF} -to $cells]
    if {$launch < $skew_launch_room || $hold < $skew_hold_room} {
      puts [format "eco: no late clock for %s: launched paths %.1f ps, hold %.1f ps" $name $launch $hold]
      continue
    }
    # the buffer stands beside the register, in its row
    lassign [$inst getLocation] x y
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    set clock_net [$clock_iterm getNet]
    lappend skew_nets [$clock_net getName]
    set pin [get_pins $name/[[$clock_iterm getMTerm] getName]]
    set buffer [insert_buffer -buffer_cell $skew_buffer -load_pins $pin \
                  -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name skew_clock]
    set buffer_inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    [$clock_iterm getNet] setSigType CLOCK
    lappend skew_added [$buffer_inst getName]
    lappend skew_nets [[$clock_iterm getNet] getName]
    puts [format "eco: late clock for %s through %s, setup %.1f to %.1f ps, launched paths %.1f ps, hold %.1f ps" \
      $name [$buffer_inst getName] [get_property $path slack] [skew_slack max SS -to $endpoint] $launch $hold]
  }
}

if {[llength $skew_added]} {
  trim_legalize $skew_added $build/eco/skew_route_drc.rpt [lsort -unique $skew_nets] $skew_added
  check_placement
  extract_parasitics -for_timing -ext_model_file $extraction_rules
  lassign [report_scenes eco [scene_names]] setup hold
  puts [format "eco: %d late clock buffers, setup %.1f ps, hold %.1f ps, %d limit violations" [llength $skew_added] \
    $setup $hold [limit_violations]]
}
