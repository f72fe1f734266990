# Port inputs that the routed repair leaves outside their window: the window between the port's 0 ps minimum
# and its maximum input delay is narrow, the repair's hold buffers fill it, and the repair does not trade them
# back. Each buffer on such a path takes the threshold voltage of the same footprint that moves its delay the
# right way: a faster one where setup at SS is short and hold at FF has room, a slower one where hold at FF is
# short and setup at SS has room. The gate at the register's data pin takes part too. The wires stay as they
# are. Register-to-register paths that the repair leaves short of setup take faster cells the same way,
# the launching register included, while no endpoint's hold at FF falls below the margin.

proc trim_port_path {path} {
  # the cells on the path from the port to the register's data pin, from the register back: those whose
  # outputs feed the next cell alone, whose swap moves no other endpoint, then the others
  set block [ord::get_db_block]
  set cells {}
  set others {}
  foreach point [lreverse [get_property $path points]] {
    set name [get_full_name [get_property $point pin]]
    set slash [string last / $name]
    if {$slash < 0} {
      break
    }
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      break
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {![$iterm isOutputSignal]} {
      continue
    }
    if {[llength [[$iterm getNet] getITerms]] != 2} {
      set shared 1
    }
    if {[info exists shared]} {
      lappend others $inst
    } else {
      lappend cells $inst
    }
  }
  # the register at the endpoint, whose setup time moves with its threshold voltage, and which launches others
  set name [get_full_name [get_property $path endpoint]]
  set slash [string last / $name]
  if {$slash >= 0} {
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      lappend others $inst
    }
  }
  return [list $cells $others]
}

# each cell is retuned at one visit at most (one or two steps), so that two endpoints cannot pull it to and fro
set trim_done {}

proc trim_slack {endpoint delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -to $endpoint -scenes $corner -sort_by_slack] 0]
  if {$path eq ""} {
    return inf
  }
  get_property $path slack
}

proc trim_swap {buffer from to} {
  set master [[$buffer getMaster] getName]
  if {![string match *_$from $master]} {
    return 0
  }
  set other [[ord::get_db] findMaster [string range $master 0 end-[string length $from]]$to]
  if {$other eq "NULL"} {
    return 0
  }
  replace_cell [get_cells [$buffer getName]] [$other getName]
  return 1
}

# one pass over the port-input endpoints outside their window; returns the buffers swapped
proc trim_port_windows {hold_margin {port_setup_margin 0}} {
  set swapped 0
  set ends {}
  foreach {delay corner margin} [list max SS [expr {max($hold_margin, $port_setup_margin)}] min FF $hold_margin] {
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -slack_max $margin \
                    -group_path_count 200 -endpoint_path_count 1] {
      set port [expr {[string first / [get_full_name [get_property $path startpoint]]] < 0}]
      if {$port || $delay eq "max" && [get_property $path slack] < 0} {
        lappend ends [get_property $path endpoint] $port [trim_port_path $path]
      }
    }
  }
  global trim_done
  foreach {endpoint port lists} $ends {
    lassign $lists own shared
    foreach buffer [concat $own $shared] {
      set alone [expr {[lsearch -exact $own $buffer] >= 0}]
      if {[dict exists $trim_done [$buffer getName]]} {
        continue
      }
      set setup [trim_slack $endpoint max SS]
      set hold [trim_slack $endpoint min FF]
      # the kit's threshold voltages from slow to fast: R, L, SL
      set setup_target [expr {$port ? $port_setup_margin : 0}]
      if {$setup < $setup_target && $hold > $hold_margin} {
        set steps {R L L SL}
        set short setup
      } elseif {$port && $hold < $hold_margin && $setup > 0} {
        set steps {SL L L R}
        set short hold
      } else {
        break
      }
      # a cell shared with other endpoints may move if the design's worst setup gets no worse; hold that it
      # takes from another endpoint is given back there in a later pass
      set worst [worst_slack -max -scene SS]
      set worst_hold [worst_slack -min -scene FF]
      foreach {from to} $steps {
        if {[trim_swap $buffer $from $to]} {
          set new_setup [trim_slack $endpoint max SS]
          set new_hold [trim_slack $endpoint min FF]
          if {$short eq "setup" && ($new_setup <= $setup || $new_hold < $hold_margin)
              || !$alone && [worst_slack -max -scene SS] < min($worst, 0.0)
              || !$alone && [worst_slack -min -scene FF] < min($worst_hold, $hold_margin)
              || $short eq "hold" && ($new_hold <= $hold || $new_setup < 0)} {
            trim_swap $buffer $to $from
            continue
          }
          puts [format "eco: trim %s %s to %s at %s, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
            [$buffer getName] $from $to [get_full_name $endpoint] $setup $new_setup $hold $new_hold]
          dict set trim_done [$buffer getName] 1
          incr swapped
          # a swap that helps but leaves the endpoint short goes on to the next threshold voltage
          if {$short eq "setup" && $new_setup >= $setup_target || $short eq "hold" && $new_hold >= $hold_margin} {
            break
          }
          set setup $new_setup
          set hold $new_hold
        }
      }
    }
  }
  return $swapped
}

# Port-input registers still short of hold once no swap helps, with setup at SS to spare, get a buffer of
# their own in front of the data pin, at the register; the caller legalizes and routes it. Returns the names of
# the buffers added.
proc trim_hold_buffers {hold_margin setup_room} {
  set block [ord::get_db_block]
  set added {}
  foreach path [find_timing_paths -path_delay min -scenes FF -slack_max $hold_margin \
                  -group_path_count 200 -endpoint_path_count 1] {
    if {[string first / [get_full_name [get_property $path startpoint]]] >= 0} {
      continue
    }
    set endpoint [get_property $path endpoint]
    if {[trim_slack $endpoint max SS] < $setup_room} {
      continue
    }
    set name [get_full_name $endpoint]
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    lassign [$inst getLocation] x y
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $endpoint \
                  -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name trim_hold]
    puts [format "eco: hold buffer %s at %s, setup %.1f ps, hold %.1f to %.1f ps" [get_full_name $buffer] $name \
      [trim_slack $endpoint max SS] [get_property $path slack] [trim_slack $endpoint min FF]]
    lappend added [get_full_name $buffer]
  }
  return $added
}

# legalizes new cells by moving only cells of logic (registers, clock gates and the clock tree's cells stay,
# as do the spares, but for the clock cells named free), then routes again the nets of the cells that moved and of
# the new cells, and the nets named
proc trim_legalize {new report {nets {}} {free {}}} {
  set block [ord::get_db_block]
  set held {}
  set places [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clocked 1
        break
      }
    }
    if {$clocked && [lsearch -exact $free [$inst getName]] < 0} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    } else {
      dict set places [$inst getName] [$inst getLocation]
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set touched [dict create]
  foreach name [concat [dict keys $places] $new] {
    set inst [$block findInst $name]
    if {[lsearch -exact $new $name] < 0 && [dict get $places $name] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name $nets {
    dict set touched $name 1
  }
  global_route -start_incremental
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report -verbose 0
  puts "eco: [dict size $touched] nets routed again after the hold buffers"
}
