# nearest point of the rows to (x y), in dbu, off hard blockages and macros
proc nearest_row_point {x y} {
  set block [ord::get_db_block]
  set keepouts {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend keepouts [$blockage getBBox]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend keepouts [$inst getBBox]
    }
  }
  set best {}
  set best_distance inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set px [expr {int(round(min(max($x, [$box xMin]), [$box xMax] - 1)))}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set blocked 0
    foreach keepout $keepouts {
      if {$px >= [$keepout xMin] && $px <= [$keepout xMax] && $py >= [$keepout yMin] && $py <= [$keepout yMax]} {
        set blocked 1
        break
      }
    }
    if {$blocked} continue
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $py]
    }
  }
  return $best
}

# largest distance from a point of the core to its nearest cluster, and where
proc nearest_cluster {clusters x y} {
  set nearest inf
  foreach cluster $clusters {
    lassign $cluster cx cy
    set nearest [expr {min($nearest, hypot($cx - $x, $cy - $y))}]
  }
  return $nearest
}

proc worst_reach {clusters} {
  set core [[ord::get_db_block] getCoreArea]
  set step [um 2.0]
  set worst 0
  set where {}
  for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
    for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
      set nearest [nearest_cluster $clusters $x $y]
      if {$nearest > $worst} {
        set worst $nearest
        set where [list $x $y]
      }
    }
  }
  list $worst $where
}

# spare clusters on a grid over the core, each holding every kind, placed after global placement;
# the allowance keeps the share above target once the clock tree and hold buffers are in
proc insert_spares {report} {
  global spare_share spare_allowance spare_pitch spare_reach spare_spread spare_vt spare_kinds
  set block [ord::get_db_block]
  set db [ord::get_db]

  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + [master_area $master]}]
    }
  }

  set core [$block getCoreArea]
  set columns [expr {int(ceil([dbu_to_um [$core dx]] / $spare_pitch))}]
  set rows [expr {int(ceil([dbu_to_um [$core dy]] / $spare_pitch))}]
  set clusters {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
      set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
      lappend clusters [nearest_row_point $x $y]
    }
  }
  # more clusters where the grid leaves a point too far; cells spread a little from their cluster when legalized
  while 1 {
    lassign [worst_reach $clusters] worst where
    if {[dbu_to_um $worst] <= $spare_reach - $spare_spread} break
    set point [nearest_row_point {*}$where]
    if {[nearest_cluster $clusters {*}$point] < [um 2.0]} break
    lappend clusters $point
  }

  set masters {}
  set round_area 0.0
  foreach kind $spare_kinds {
    set master [$db findMaster ${kind}_ASAP7_75t_$spare_vt]
    if {$master eq "NULL"} {
      error "spare: no cell ${kind}_ASAP7_75t_$spare_vt"
    }
    lappend masters $kind $master
    set round_area [expr {$round_area + [master_area $master]}]
  }
  set rounds [expr {max(1, int(ceil($spare_allowance * $spare_share * $cell_area / ([llength $clusters] * $round_area))))}]

  set clock [[$block findBTerm core_clk] getNet]
  set enable [$block findNet scan_enable]
  set spare_area 0.0
  set count 0
  set index 0
  foreach cluster $clusters {
    lassign $cluster x y
    set tie_low [odb::dbNet_create $block spare_${index}_low]
    set gates {}
    for {set round 0} {$round < $rounds} {incr round} {
      foreach {kind master} $masters {
        set inst [odb::dbInst_create $block $master spare_${index}_${kind}_$round]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set spare_area [expr {$spare_area + [master_area $master]}]
        incr count
        if {$kind eq "TIELOx1" && $round == 0} {
          [$inst findITerm L] connect $tie_low
        }
        if {[string match SDF* $kind]} {
          [$inst findITerm D] connect $tie_low
          [$inst findITerm SI] connect $tie_low
          [$inst findITerm SE] connect $enable
          [$inst findITerm CLK] connect $clock
        } else {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie_low
            }
          }
          lappend gates [$inst getName]
        }
      }
    }
    set_dont_touch [get_cells $gates]
    incr index
  }
  lassign [worst_reach $clusters] worst
  set out [open $report w]
  puts $out [format "clusters %d rounds %d cells %d area %.2f share %.2f%% reach %.1f" [llength $clusters] $rounds $count \
    $spare_area [expr {100 * $spare_area / $cell_area}] [dbu_to_um $worst]]
  foreach cluster $clusters {
    puts $out [format "cluster %.3f %.3f" [dbu_to_um [lindex $cluster 0]] [dbu_to_um [lindex $cluster 1]]]
  }
  close $out
  puts [format "spare: %d clusters of %d rounds, %d cells, %.1f um2 (%.2f%% of %.1f um2), reach %.1f um" \
    [llength $clusters] $rounds $count $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area [dbu_to_um $worst]]
}
