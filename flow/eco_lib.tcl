# metal-only changes on a routed database: spare cells already placed, new wiring only

set eco_touched {}
set eco_used {}
set eco_record {}

proc open_eco {base} {
  global top threads dont_use
  set_thread_count $threads
  read_libraries {SS FF}
  read_db $base/$top.odb
  read_modes
  read_rc
  set_dont_use $dont_use
}

proc eco_note {line} {
  global eco_record
  lappend eco_record $line
  puts "eco: $line"
}

proc inst_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_centre {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [inst_centre [$iterm getInst]] ix iy
    incr x $ix
    incr y $iy
    incr count
  }
  if {$count == 0} {
    error "eco: net [$net getName] has no pins"
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

# a spare is free while its output drives nothing and every input sits on its cluster's tie-low net
proc spare_is_free {inst} {
  global eco_used
  if {[dict exists $eco_used [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {$load ne $iterm && [[$load getMTerm] getName] ne "SI"} {
          return 0
        }
      }
    } elseif {[$iterm isInputSignal] && ![string match {CLK} [[$iterm getMTerm] getName]]
              && ![string match {S[EI]} [[$iterm getMTerm] getName]]} {
      if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

# the nearest free spare of a kind to a point, taken out of the pool
proc take_spare {kind point purpose} {
  global eco_used spare_vt
  lassign $point x y
  set best ""
  set best_distance inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_*_${kind}_* [$inst getName]]} continue
    if {![spare_is_free $inst]} continue
    lassign [inst_centre $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $kind left"
  }
  dict set eco_used [$best getName] 1
  $best setDoNotTouch 0
  lassign [inst_centre $best] ix iy
  eco_note [format "spare %s (%s) at %.2f %.2f um, %.1f um from its aim, %s" [$best getName] \
    [[$best getMaster] getName] [dbu_to_um $ix] [dbu_to_um $iy] [dbu_to_um $best_distance] $purpose]
  return $best
}

proc touch {net} {
  global eco_touched
  if {$net ne "NULL"} {
    dict set eco_touched [$net getName] 1
  }
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc cut_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
}

# a gate from the spares near the drivers of its inputs (and near a given aim, if any), so that the new pin
# adds little wire to a net that was timed without it
proc spare_gate {kind name inputs {aim ""}} {
  set points {}
  foreach {pin net} $inputs {
    lappend points [inst_centre [[net_driver $net] getInst]]
  }
  if {$aim ne ""} {
    lappend points $aim
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set centre [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  set gate [take_spare $kind $centre $name]
  foreach {pin net} $inputs {
    join_pin $gate $pin $net
  }
  set output [lindex [lmap iterm [$gate getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set old [$output getNet]
  if {$old ne "NULL"} {
    touch $old
    $output disconnect
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  set net [odb::dbNet_create [ord::get_db_block] eco_$name]
  $output connect $net
  touch $net
  return $net
}

# the output net of a register, found by its instance name
proc register_output {name} {
  set inst [inst_named $name]
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: register $name drives nothing"
  }
  return $net
}

# only the touched nets lose their wires and are routed again
proc eco_route {report} {
  file mkdir [file dirname $report]
  global eco_touched
  set block [ord::get_db_block]
  global_route -start_incremental
  set count 0
  foreach name [dict keys $eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  global_route -end_incremental
  detailed_route -output_drc $report -verbose 0
  eco_note "$count nets routed again"
}

# the changed layout must be as clean as its start, and leaves its parasitics for timing
proc eco_save {out} {
  global top eco_record extraction_rules
  file mkdir $out
  drt::check_drc -output_file $out/drc.rpt
  set violations [count_violations $out/drc.rpt]
  set faults [check_wiring]
  eco_note "$violations router violations, $faults wiring faults"
  set file [open $out/eco_record.txt w]
  puts $file [join $eco_record \n]
  close $file
  if {$violations > 0 || $faults > 0} {
    error "eco: the changed layout is not clean"
  }
  write_db $out/$top.odb
  write_def $out/$top.def
  write_verilog $out/$top.v
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $out/$top.spef
}
