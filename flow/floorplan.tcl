source flow/config.tcl
source flow/lib.tcl
source flow/scan.tcl

set_thread_count $threads
read_physical
read_libraries SS
read_verilog $::env(SYNTH_NETLIST)
link_design $top
read_rc
set_dont_use $dont_use

set block [ord::get_db_block]

# the outline is frozen; the utilization that the netlist gives is reported against it
set twins {}
foreach {inst twin} [scan_candidates] {
  dict set twins [$inst getName] $twin
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[dict exists $twins [$inst getName]]} {
    set cell_area [expr {$cell_area + [master_area [dict get $twins [$inst getName]]]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
if {abs($die_width - $core_width - 2 * $core_margin) > 1e-6 || abs($die_height - $core_height - 2 * $core_margin) > 1e-6} {
  error "floorplan: die and core sizes disagree with the core margin"
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

scan_swap
read_sdc [dict get $modes func]

# macro rows
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
set site_width [dbu_to_um [[[lindex [$block getRows] 0] getSite] getWidth]]

proc snap {x} {
  global core_left site_width
  expr {$core_left + $site_width * round(($x - $core_left) / $site_width)}
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [dbu_to_um [$master getWidth]] [dbu_to_um [$master getHeight]]
}


# timelines: north row, mirrored pairs facing a shared channel
set timelines [macros_of $timeline_master]
if {[llength $timelines] != 8} {
  error "floorplan: [llength $timelines] timeline SRAMs, 8 expected"
}
lassign [master_size $timeline_master] timeline_width timeline_height
set pair_width [expr {2 * $timeline_width + $timeline_channel}]
set y [expr {$core_top - $timeline_height}]
if {[llength $timeline_pair_centres]} {
  # pairs centred where the settings say, each channel kept whole
  if {[llength $timeline_pair_centres] != 4} {
    error "floorplan: [llength $timeline_pair_centres] timeline pair centres, 4 expected"
  }
  set previous_east $core_left
  foreach centre $timeline_pair_centres pair {0 1 2 3} {
    set west [snap [expr {$centre - $pair_width / 2}]]
    set east [snap [expr {$west + $timeline_width + $timeline_channel}]]
    if {$west < $previous_east || $east + $timeline_width > $core_right + 1e-6} {
      error "floorplan: the timeline pair centred at $centre um overlaps its neighbour or leaves the core"
    }
    set previous_east [expr {$east + $timeline_width}]
    place_macro -macro_name [[lindex $timelines [expr {2 * $pair}]] getName] -location [list $west $y] -orientation MY -exact
    place_macro -macro_name [[lindex $timelines [expr {2 * $pair + 1}]] getName] -location [list $east $y] -orientation R0 -exact
  }
} else {
  set pair_gap [expr {($core_width - 4 * $pair_width) / 3}]
  if {$pair_gap < 0} {
    error "floorplan: four timeline pairs of $pair_width um do not fit the north edge"
  }
  for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$core_left + $pair * ($pair_width + $pair_gap)}]
    set west [snap $x]
    set east [snap [expr {$x + $timeline_width + $timeline_channel}]]
    if {$pair == 3} {
      set east [expr {$core_right - $timeline_width}]
    }
    place_macro -macro_name [[lindex $timelines [expr {2 * $pair}]] getName] -location [list $west $y] -orientation MY -exact
    place_macro -macro_name [[lindex $timelines [expr {2 * $pair + 1}]] getName] -location [list $east $y] -orientation R0 -exact
  }
}
set north_edge $y

# masks and scales: south row, one group of four per victim, each bank's pair facing its channel
set masks [macros_of $mask_master]
set scales [macros_of $scale_master]
if {[llength $masks] != 6 || [llength $scales] != 6} {
  error "floorplan: [llength $masks] mask and [llength $scales] scale SRAMs, 6 of each expected"
}
lassign [master_size $mask_master] mask_width mask_height
lassign [master_size $scale_master] scale_width scale_height
set group_width [expr {2 * ($mask_width + $scale_width + $mask_channel)}]

# the backs of neighbouring pairs never abut: their edge metal would break spacing, so the width left over is
# shared by the five back-to-back gaps
set back_gap [expr {($core_width - 3 * $group_width) / 5}]
if {$back_gap < 4 * $site_width} {
  error "floorplan: three mask and scale groups of $group_width um leave no gap between pairs on the south edge"
}
set south_height [expr {max($mask_height, $scale_height)}]
set x $core_left
for {set pair 0} {$pair < 6} {incr pair} {
  set mask [lindex $masks $pair]
  set scale [lindex $scales $pair]
  set west [snap $x]
  set east [snap [expr {$west + $mask_width + $mask_channel}]]
  if {$pair == 5} {
    set east [expr {$core_right - $scale_width}]
  }
  place_macro -macro_name [$mask getName] -location [list $west $core_bottom] -orientation MY -exact
  place_macro -macro_name [$scale getName] -location [list $east $core_bottom] -orientation R0 -exact
  set x [expr {$east + $scale_width + $back_gap}]
}
set south_edge [expr {$core_bottom + $south_height}]

# a space between a mirrored macro and an upright one is a pin channel
set channels {}
foreach row [list $timelines [concat $masks $scales]] {
  set boxes {}
  foreach inst $row {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend boxes [list [dbu_to_um [$box xMin]] [dbu_to_um [$box xMax]] [$inst getOrient]]
    set row_low [dbu_to_um [$box yMin]]
    set row_high [dbu_to_um [$box yMax]]
  }
  set previous [list $core_left $core_left R0]
  foreach box [concat [lsort -real -index 0 $boxes] [list [list $core_right $core_right MY]]] {
    set x1 [lindex $previous 1]
    set x2 [lindex $box 0]
    if {[lindex $previous 2] eq "MY" && [lindex $box 2] eq "R0"} {
      lappend channels [list $x1 $row_low $x2 $row_high]
    }
    set previous $box
  }
}

# rows, halos and taps; slivers beside the macros lose their rows
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $least_gap

# channels keep logic out during global placement; hold and repair buffers may still go there
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  if {$y2 >= $core_top - 0.01} {
    set y1 [expr {$y1 - $mouth_depth}]
  } else {
    set y2 [expr {$y2 + $mouth_depth}]
  }
  create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}

# m7 reservation, whole tracks of the router's grid over the full height
set m7 [[ord::get_db_tech] findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set half_pitch [expr {[$m7 getPitch] / 2}]
set reserved 0
for {set first 0} {$first < [llength $tracks]} {incr first $m7_period_tracks} {
  set last [expr {min($first + $m7_reserved_tracks, [llength $tracks]) - 1}]
  set x1 [expr {max(0, [lindex $tracks $first] - $half_pitch)}]
  set x2 [expr {min([um $die_width], [lindex $tracks $last] + $half_pitch)}]
  odb::dbObstruction_create $block $m7 $x1 0 $x2 [um $die_height]
  incr reserved [expr {$last - $first + 1}]
}
puts [format "floorplan: m7 tracks %d, reserved %d (%.1f%%)" [llength $tracks] $reserved [expr {100.0 * $reserved / [llength $tracks]}]]

# pins at the places that another layout's DEF gives them, so that its abstract stays valid; pins of the sides
# named in respace keep their order and are spread evenly over low to high, on the tracks of their layer
proc pins_from_def {file {respace {}} {low 0} {high 0}} {
  set in [open $file]
  set section 0
  set placed 0
  set moved {}
  set source_height 0
  while {[gets $in line] >= 0} {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> dx1 dy1 dx2 dy2]} {
      set source_width [expr {$dx2 - $dx1}]
      set source_height [expr {$dy2 - $dy1}]
    } elseif {[regexp {^PINS } $line]} {
      set section 1
    } elseif {[regexp {^END PINS} $line]} {
      break
    } elseif {!$section} {
      continue
    } elseif {[regexp {^\s+- (\S+) \+ NET} $line -> name]} {
      set special [string match "*+ SPECIAL*" $line]
    } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
      set shape [list $layer $x1 $y1 $x2 $y2]
    } elseif {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
      if {$special} continue
      if {$orient ne "N"} {
        error "floorplan: pin $name of $file is turned $orient"
      }
      lassign $shape layer x1 y1 x2 y2
      set center_x [expr {$x + ($x1 + $x2) / 2}]
      set center_y [expr {$y + ($y1 + $y2) / 2}]
      set size [list [dbu_to_um [expr {$x2 - $x1}]] [dbu_to_um [expr {$y2 - $y1}]]]
      if {[llength $respace]} {
        set side [expr {$x + $x1 <= 0 ? "left" : $x + $x2 >= $source_width ? "right" : \
          $y + $y1 <= 0 ? "bottom" : "top"}]
        if {$side in $respace} {
          dict lappend moved $side [list $center_y $name $layer $size]
          continue
        }
        # the top edge moves with the die height
        if {$side eq "top"} {
          set center_y [expr {$center_y - $source_height + [[[ord::get_db_block] getDieArea] yMax]}]
        }
      }
      place_pin -pin_name $name -layer $layer -location [list [dbu_to_um $center_x] [dbu_to_um $center_y]] -pin_size $size
      incr placed
    }
  }
  close $in

  dict for {side pins} $moved {
    set pins [lsort -integer -index 0 $pins]
    set count [llength $pins]
    set layer [lindex $pins 0 2]
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [lmap track [$grid getGridY] { expr {$track >= [um $low] && $track <= [um $high] ? $track : [continue]} }]
    set step [expr {double([llength $tracks]) / $count}]
    if {$step < 2} {
      error "floorplan: $count pins on the $side edge get [format %.1f $step] $layer tracks each"
    }
    set x [expr {$side eq "left" ? 0 : [[[ord::get_db_block] getDieArea] xMax]}]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $pins $index] source_y name pin_layer size
      set track [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
      set offset [expr {$side eq "left" ? [um [lindex $size 0]] / 2 : -[um [lindex $size 0]] / 2}]
      place_pin -pin_name $name -layer $pin_layer -location [list [dbu_to_um [expr {$x + $offset}]] [dbu_to_um $track]] \
        -pin_size $size
      incr placed
    }
    puts [format "floorplan: %d pins of the %s edge in their order on %d %s tracks, %.2f tracks each" \
      $count $side [llength $tracks] $layer $step]
  }
  set ports 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr ports
    }
  }
  if {$placed != $ports} {
    error "floorplan: $file places $placed pins of $ports"
  }
  puts "floorplan: $placed pins placed as in $file"
  return $placed
}

# pins by side
set middle_low [expr {$south_edge + $macro_halo_y}]
set middle_high [expr {$north_edge - $macro_halo_y}]
if {$pin_source ne ""} {
  pins_from_def $pin_source $pin_respace_sides $middle_low $middle_high
} else {
  foreach {side low high patterns} $pin_sides {
    set names {}
    foreach bterm [$block getBTerms] {
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          lappend names [$bterm getName]
        }
      }
    }
    if {![llength $names]} {
      error "floorplan: no port matches $patterns"
    }
    if {$side in {left right}} {
      set from [expr {$middle_low + $low * ($middle_high - $middle_low)}]
      set to [expr {$middle_low + $high * ($middle_high - $middle_low)}]
    } else {
      set from [expr {$low * $die_width}]
      set to [expr {$high * $die_width}]
    }
    set_io_pin_constraint -pin_names $names -region $side:$from-$to
  }
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

save_stage floorplan
