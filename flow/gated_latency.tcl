source flow/config.tcl
source flow/lib.tcl

# insertion delay at the core registers behind clock gates against the others, at one corner
set corner $::env(LATENCY_CORNER)
set_thread_count $threads
read_libraries $corner
read_db $build/final/$top.odb
set ::clock_tree_built 1
read_sdc [dict get $modes func]
set_propagated_clock [all_clocks]
read_spef $build/final/$top.spef

proc behind_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set block [ord::get_db_block]
set arrivals {gated {} free {}}
set spares {gated 0 free 0}
foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock"] {
  set name [get_full_name $pin]
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL" || [string match fake* [[$inst getMaster] getName]]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    error "latency: no arrival at $name"
  }
  set kind [expr {[behind_gate [$inst findITerm CLK]] ? "gated" : "free"}]
  dict lappend arrivals $kind [expr {($early + $late) / 2.0}]
  if {[string match spare_* [$inst getName]]} {
    dict incr spares $kind
  }
}
puts "latency: $corner spare flops [dict get $spares free] on free leaves, [dict get $spares gated] behind a gate"

# how far each register gate lies from the registers behind it, through any buffers below it
proc gate_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend found {*}[gate_registers [[$inst findITerm Y] getNet]]
    } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set distances {}
set spread {}
set reach_file [open $build/final/gate_reach_$corner.txt w]
puts $reach_file [format "%-60s %9s %10s" gate registers "reach um"]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set registers [gate_registers [[$inst findITerm GCLK] getNet]]
  if {![llength $registers]} continue
  lassign [$inst getLocation] gate_x gate_y
  set farthest 0
  foreach register $registers {
    lassign [$register getLocation] x y
    set farthest [expr {max($farthest, abs($x - $gate_x) + abs($y - $gate_y))}]
  }
  lappend distances [dbu_to_um $farthest]
  puts $reach_file [format "%-60s %9d %10.1f" [$inst getName] [llength $registers] [dbu_to_um $farthest]]
  if {[dbu_to_um $farthest] > 30} {
    lappend spread "[$inst getName] [format %.1f [dbu_to_um $farthest]]"
  }
}
close $reach_file
if {[llength $distances]} {
  set sorted [lsort -real $distances]
  puts [format "latency: %-2s register gates %d, farthest register %.1f um on average, %.1f um at most" $corner \
    [llength $distances] [expr "([join $distances +]) / [llength $distances]"] [lindex $sorted end]]
  puts "latency: $corner [llength $spread] register gates reach registers over 30 um away: [lrange [lsort -real -decreasing -index 1 $spread] 0 4]"
}
foreach kind {gated free} {
  set values [dict get $arrivals $kind]
  if {![llength $values]} {
    puts "latency: $corner no $kind registers"
    continue
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts [format "latency: %-2s core_clk %-5s registers %5d, insertion %6.1f to %6.1f ps, mean %6.1f ps" $corner \
    $kind [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
}

# the paths that the gates lengthen or feed: gate enables, the trackers' compares and the sample counter
proc worst_slack_to {pins delay} {
  if {![llength $pins]} {
    error "latency: no pins to time"
  }
  set path [lindex [find_timing_paths -to $pins -path_delay $delay -group_path_count 1] 0]
  return [expr {[get_property $path slack]}]
}

proc data_pins {pattern} {
  get_pins -of_objects [get_cells $pattern] -filter "direction == input && name == D"
}

set groups [list \
  "gate enables" [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"] \
  "tracker compares" [concat [data_pins *u_tracker.start_reached*] [data_pins *u_tracker.below_end_low*] \
    [data_pins *u_tracker.end_msb_differs*]] \
  "sample counter" [concat [data_pins u_predictor.counter*] [data_pins u_predictor.tick_end*]]]
foreach {name pins} $groups {
  puts [format "latency: %-2s %-16s %5d pins, setup %6.1f ps, hold %6.1f ps" $corner $name [llength $pins] \
    [worst_slack_to $pins max] [worst_slack_to $pins min]]
}
