# spare picks that keep every kind's free spares within reach of the whole core
# Sourced after flow/eco_lib.tcl, whose take_spare it replaces. A cluster's instances of a kind lie a few
# microns apart, so the nearest free instance is taken only if the free ones left still reach every point of
# the core, measured as the layout check measures it (cell centres, a 2 um grid, straight-line distance).

set reach_pool {}
set reach_region {}

proc reach_spares {kind} {
  global reach_pool
  if {![dict exists $reach_pool $kind]} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match spare_*_${kind}_* [$inst getName]]} {
        lappend found $inst
      }
    }
    dict set reach_pool $kind $found
  }
  dict get $reach_pool $kind
}

# farthest point of the core from the free spares of a kind, less one candidate
proc reach_without {kind candidate} {
  global core_margin
  set spots {}
  foreach inst [reach_spares $kind] {
    if {$inst eq $candidate || ![spare_is_free $inst]} continue
    lassign [inst_centre $inst] x y
    lappend spots [dbu_to_um $x] [dbu_to_um $y]
  }
  if {[llength $spots] == 0} {
    return inf
  }
  set die [[ord::get_db_block] getDieArea]
  set x_low [expr {[dbu_to_um [$die xMin]] + $core_margin}]
  set y_low [expr {[dbu_to_um [$die yMin]] + $core_margin}]
  set x_high [expr {[dbu_to_um [$die xMax]] - $core_margin}]
  set y_high [expr {[dbu_to_um [$die yMax]] - $core_margin}]
  set worst 0.0
  for {set y $y_low} {$y <= $y_high} {set y [expr {$y + 2.0}]} {
    for {set x $x_low} {$x <= $x_high} {set x [expr {$x + 2.0}]} {
      set nearest inf
      foreach {sx sy} $spots {
        set distance [expr {($x - $sx) * ($x - $sx) + ($y - $sy) * ($y - $sy)}]
        if {$distance < $nearest} {
          set nearest $distance
          if {$nearest <= $worst} break
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
      }
    }
  }
  expr {sqrt($worst)}
}

# the nearest free spare of a kind, inside reach_region (x and y bounds in dbu) when that is set
proc take_spare {kind point purpose} {
  global eco_used spare_reach reach_region
  lassign $point x y
  set candidates {}
  foreach inst [reach_spares $kind] {
    if {![spare_is_free $inst]} continue
    lassign [inst_centre $inst] ix iy
    if {$reach_region ne ""} {
      lassign $reach_region x_low y_low x_high y_high
      if {$ix < $x_low || $ix > $x_high || $iy < $y_low || $iy > $y_high} continue
    }
    lappend candidates [list [expr {abs($ix - $x) + abs($iy - $y)}] $inst]
  }
  set rejected 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance inst
    set reach [reach_without $kind $inst]
    if {$reach > $spare_reach} {
      incr rejected
      continue
    }
    dict set eco_used [$inst getName] 1
    $inst setDoNotTouch 0
    lassign [inst_centre $inst] ix iy
    eco_note [format "spare %s (%s) at %.2f %.2f um, %.1f um from its aim, %s; free %s then reach %.1f um, %d nearer\
      rejected" [$inst getName] [[$inst getMaster] getName] [dbu_to_um $ix] [dbu_to_um $iy] [dbu_to_um $distance] \
      $purpose $kind $reach $rejected]
    return $inst
  }
  error "eco: no free $kind keeps the free ones within $spare_reach um, for $purpose"
}
