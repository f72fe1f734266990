source flow/config.tcl
source flow/lib.tcl

# worst setup path of each structure of the design in one stage's database, func mode at SS
set db_dir $::env(STRUCTURE_DB)
set stage [file tail $db_dir]
read_libraries SS
read_db $db_dir/$top.odb

# the tree stands from the clock tree stage on
set propagated [expr {$stage ni {floorplan pdn place}}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc [dict get $modes func]
if {$propagated} {
  set_propagated_clock [all_clocks]
}

read_rc
if {[file exists $db_dir/$top.spef]} {
  read_spef $db_dir/$top.spef
} elseif {$stage in {groute route eco}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc cells_of_master {master} {
  set cells [get_cells -quiet -filter "ref_name == $master" *]
  if {![llength $cells]} {
    error "structures: no $master in $::db_dir"
  }
  return $cells
}

# register data pins, by name; a pin list minus some names
foreach pin [all_registers -data_pins] {
  set data_pin([get_full_name $pin]) $pin
}

proc register_data_pins {pattern} {
  set found {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input"] {
    if {[info exists ::data_pin([get_full_name $pin])]} {
      lappend found $pin
    }
  }
  return $found
}

proc without {pins excluded} {
  set names [dict create]
  foreach pin $excluded {
    dict set names [get_full_name $pin] 1
  }
  lmap pin $pins { expr {[dict exists $names [get_full_name $pin]] ? [continue] : $pin} }
}

# groups of paths by where they start and end
set register_files [cells_of_master $timeline_master]
set sram_reads [concat [cells_of_master $mask_master] [cells_of_master $scale_master]]
set macros [concat $register_files $sram_reads]
set macro_clock_pins [get_pins -of_objects $macros -filter "is_clock"]
set register_clock_pins [without [all_registers -clock_pins] $macro_clock_pins]

set trackers [register_data_pins *g_tracker*.u_tracker.*]
set lanes [register_data_pins *g_lane*.u_lane.*]
set blanking_gates [register_data_pins *u_predictor.blank_gate*]
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
set register_file_pins [get_pins -of_objects $register_files -filter "direction == input && is_clock == 0"]
set outputs [all_outputs]
set rest [without [dict values [array get data_pin]] [concat $trackers $lanes $blanking_gates $gate_enables \
  $register_file_pins]]

set groups [list \
  "tracker compares" [list -from $register_clock_pins -to $trackers] \
  "sram reads" [list -from $sram_reads] \
  "lanes" [list -to $lanes] \
  "gate enables" [list -to $gate_enables] \
  "register-file reads" [list -from $register_files] \
  "register-file pins" [list -to $register_file_pins] \
  "port inputs" [list -from [all_inputs -no_clocks]] \
  "port outputs" [list -to $outputs] \
  "blanking gates" [list -to $blanking_gates] \
  "rest" [list -from $register_clock_pins -to $rest]]

proc instance_of {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  expr {$slash < 0 ? "" : [string range $name 0 [expr {$slash - 1}]]}
}

# Cell delay counts the launching cell from its clock pin, which ideal clocks reach at 0; a port's input delay
# counts as neither.
proc path_delays {path} {
  set points [get_property $path points]
  set first [get_property [lindex $points 0] pin]
  set cells {}
  set cell_delay 0.0
  set wire_delay 0.0
  if {![get_property $first is_port]} {
    set edge [lindex [get_timing_edges -to $first] 0]
    if {$edge eq ""} {
      error "structures: no arc into [get_full_name $first]"
    }
    set clock_arrival [expr {$::propagated ? [get_property [get_property $edge from_pin] arrival_max_rise] : 0.0}]
    set cell_delay [expr {[get_property [lindex $points 0] arrival] - $clock_arrival}]
    lappend cells [instance_of $first]
  }
  set previous [get_property [lindex $points 0] arrival]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      set cell_delay [expr {$cell_delay + $arrival - $previous}]
      if {[instance_of $pin] ni $cells} {
        lappend cells [instance_of $pin]
      }
    } else {
      set wire_delay [expr {$wire_delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  list [llength $cells] $cell_delay $wire_delay
}

puts [format "structures: %-19s %8s %5s %8s %8s  %s" structure "slack ps" cells "cell ps" "wire ps" "startpoint -> endpoint"]
foreach {name selection} $groups {
  foreach {option objects} $selection {
    if {![llength $objects]} {
      error "structures: $name: nothing matches its $option list"
    }
  }
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$selection] 0]
  if {$path eq ""} {
    error "structures: $name: no path"
  }
  lassign [path_delays $path] count cell_delay wire_delay
  puts [format "structures: %-19s %8.1f %5d %8.1f %8.1f  %s -> %s" $name [get_property $path slack] $count \
    $cell_delay $wire_delay [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
