# liberty by corner; the sram views are typical only and serve every corner
proc read_libraries {corners} {
  global corner_libraries
  global lib_dir vts sram_masters
  set dates {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set files {}
    foreach vt $vts {
      dict for {group date} $dates {
        lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
      }
    }
    foreach master $sram_masters {
      lappend files $lib_dir/$master.lib
    }
    foreach file $files {
      read_liberty {*}$options $file
    }
    dict set corner_libraries $corner $files
  }
}

# every mode at every corner, so that repairs see the shift paths too
proc read_modes {} {
  global modes corner_libraries
  set ::clock_tree_built 1
  foreach {mode sdc} $modes {
    read_sdc -mode $mode $sdc
  }
  foreach {mode sdc} [lrange $modes 2 end] {
    dict for {corner files} $corner_libraries {
      define_scene ${mode}_$corner -mode $mode -liberty $files
    }
  }
  set_mode [lindex $modes 0]
  foreach {mode sdc} $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $modes 0]
}

# the first mode's scenes carry the corner's name, the others the mode's too
proc scene_names {} {
  global modes corner_libraries
  set names [dict keys $corner_libraries]
  foreach {mode sdc} [lrange $modes 2 end] {
    foreach corner [dict keys $corner_libraries] {
      lappend names ${mode}_$corner
    }
  }
  return $names
}

proc read_physical {} {
  global tech_lef cell_lefs sram_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
  }
}

proc open_stage {stage corners {all_modes 0}} {
  global build top dont_use threads modes
  set_thread_count $threads
  read_libraries $corners
  read_db $build/$stage/$top.odb
  if {$all_modes} {
    read_modes
  } else {
    read_sdc [dict get $modes func]
  }
  read_rc
  set_dont_use $dont_use
}

# the platform gives the mesh layers no resistance
proc read_rc {} {
  global platform m8_resistance m9_resistance
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
}

proc save_stage {stage} {
  global build top
  file mkdir $build/$stage
  write_db $build/$stage/$top.odb
  write_def $build/$stage/$top.def
  write_verilog $build/$stage/$top.v
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc master_area {master} {
  expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}
}

# macros of one master, in natural order of their names
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  set names [lsort -dictionary [lmap inst $found { $inst getName }]]
  lmap name $names { [ord::get_db_block] findInst $name }
}

proc count_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# worst setup and hold slack with their totals, scene by scene
proc report_scenes {stage scenes} {
  set worst_setup inf
  set worst_hold inf
  foreach scene $scenes {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    puts [format "%s: %-9s setup %7.1f ps, tns %8.1f ps, hold %7.1f ps, tns %8.1f ps" $stage $scene \
      $setup [total_negative_slack -max -scene $scene] $hold [total_negative_slack -min -scene $scene]]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
  list $worst_setup $worst_hold
}

proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}
