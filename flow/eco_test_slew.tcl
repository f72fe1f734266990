# Slew on the nets of the test controls
#
# scan_mode and scan_enable are constants of the functional constraints (scan_mode of the shift constraints too),
# so the repairs do not see the slew on the nets that they feed, while sign-off judges slew without the
# constants: B0's first sign-off with the mend (run 37) found 345 ps on one such net, a repair inverter's 70 um
# run to both reset synchronizers' bypass cells, against the 320 ps limit. Here the constants are taken off, and
# each driver of a net that is constant in the functional mode and over 80% of its limit takes the next size,
# for up to four rounds. The resized cells are legalized in place and their nets routed again. A layout without
# such a net is left as it is.

set test_slew_share 0.8
set test_slew_limit 320
set test_slew_ports {scan_mode scan_enable}

# the next stronger cell of the same function and threshold voltage, or "" at the largest
proc test_slew_upsize {master_name} {
  if {![regexp {^([A-Z0-9]+)x(\d+)(f?)(_ASAP7_75t_[A-Z]+)$} $master_name -> base strength flag suffix]} {
    return ""
  }
  set best ""
  set best_strength 1000
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp "^${base}x(\\d+)f?${suffix}\$" $name -> other] && $other > $strength && $other < $best_strength} {
        set best $name
        set best_strength $other
      }
    }
  }
  return $best
}

# pins over the tightened limit in any mode, with their slew and that limit
proc test_slew_violators {report} {
  global modes
  set found [dict create]
  foreach {mode sdc} $modes {
    set_mode $mode
    report_check_types -max_slew -violators -no_line_splits -digits 6 > $report
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
        dict set found $pin [list $slew $limit]
      }
    }
    close $file
  }
  set_mode [lindex $modes 0]
  return $found
}

# the nets that the constants hold in the functional mode, before they are taken off
set test_nets [dict create]
set_mode [lindex $modes 0]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      break
    }
  }
  if {$driver eq ""} {
    continue
  }
  set pin [get_pins -quiet [$driver getName]]
  if {$pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} {
    dict set test_nets [$net getName] [[$driver getInst] getName]
  }
}

# the constants taken off and the limit tightened to the share of the kit's 320 ps, in every mode
foreach {mode sdc} $modes {
  set_mode $mode
  foreach port $test_slew_ports {
    unset_case_analysis [get_ports $port]
  }
  set_max_transition [expr {$test_slew_share * $test_slew_limit}] [current_design]
}
set_mode [lindex $modes 0]

set test_resized {}
for {set round 0} {$round < 4} {incr round} {
  set over [test_slew_violators $build/eco/test_slew.rpt]
  set drivers [dict create]
  dict for {pin figures} $over {
    set net_name [get_full_name [get_nets -of_objects [get_pins $pin]]]
    if {[dict exists $test_nets $net_name]} {
      dict set drivers [dict get $test_nets $net_name] 1
    }
  }
  if {[dict size $drivers] == 0} {
    break
  }
  set changed 0
  foreach name [dict keys $drivers] {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    set bigger [test_slew_upsize $master]
    if {$bigger eq ""} {
      puts "eco: test-control driver $name ($master) is the largest of its kind"
      continue
    }
    replace_cell $name $bigger
    puts "eco: test-control driver $name $master -> $bigger"
    if {[lsearch -exact $test_resized $name] < 0} {
      lappend test_resized $name
    }
    incr changed
  }
  if {$changed == 0} {
    break
  }
}

if {[llength $test_resized]} {
  trim_legalize $test_resized $build/eco/test_route_drc.rpt
  check_placement
  extract_parasitics -for_timing -ext_model_file $extraction_rules
  set over [test_slew_violators $build/eco/test_slew.rpt]
  set left 0
  dict for {pin figures} $over {
    lassign $figures slew limit
    if {[dict exists $test_nets [get_full_name [get_nets -of_objects [get_pins $pin]]]]} {
      puts "eco: test-control pin $pin still at $slew against $limit"
      incr left
    }
  }
  puts "eco: [llength $test_resized] test-control drivers resized, $left pins still over [expr {round(100 * $test_slew_share)}]% of their limit"
} else {
  puts "eco: no test-control net over [expr {round(100 * $test_slew_share)}]% of its slew limit"
}

# the modes' constants and the kit's limit put back
foreach {mode sdc} $modes {
  set_mode $mode
  set file [open $sdc]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_case_analysis } $line]} {
      eval $line
    }
  }
  close $file
  set_max_transition $test_slew_limit [current_design]
}
set_mode [lindex $modes 0]
