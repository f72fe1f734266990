# clock port that reaches a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc flop_domain {inst} {
  clock_source [$inst findITerm CLK]
}

# clocks of the flops within a few gates before a flop's data pin
proc data_sources {inst {depth 3}} {
  set clocks {}
  set nets [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      set driver [net_driver $net]
      if {$driver eq ""} continue
      set source [$driver getInst]
      if {[is_flop $source]} {
        dict set clocks [flop_domain $source] 1
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  dict keys $clocks
}

# first stages of synchronizers, by name; a flop fed from another clock under no such name is reported
proc sync_first_stages {} {
  global sync_first_stage_names
  set found {}
  set unnamed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_flop $inst]} continue
    set named 0
    foreach pattern $sync_first_stage_names {
      if {[string match $pattern [$inst getName]]} {
        set named 1
      }
    }
    set foreign [lsearch -all -inline -not -exact [data_sources $inst] [flop_domain $inst]]
    if {$named} {
      lappend found $inst
      if {![llength $foreign]} {
        puts "scan: [$inst getName] is named a synchronizer but reads no other clock"
      }
    } elseif {[llength $foreign]} {
      incr unnamed
    }
  }
  puts "scan: [llength $found] synchronizer first stages, $unnamed other flops read another clock within three gates"
  return $found
}

# flops that get a scan twin, with the twin's master
proc scan_candidates {} {
  global scan_flops
  set excluded {}
  foreach inst [sync_first_stages] {
    dict set excluded [$inst getName] 1
  }
  set db [ord::get_db]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master -> kind vt]} continue
    if {![dict exists $scan_flops $kind]} continue
    if {[dict exists $excluded [$inst getName]]} continue
    set twin [$db findMaster [dict get $scan_flops $kind]_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "scan: no twin for $master"
    }
    lappend found $inst $twin
  }
  return $found
}

# the twin has two pins more, so the flop is made anew under its own name and place
proc replace_flop {inst twin enable} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable
  if {$status ne "NONE"} {
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
  }
  return $flop
}

# Synthesis ties the test enable of the clock gates that it infers. Each takes the scan enable instead, so
# that shift clocks every flop behind a shut gate.
proc connect_gate_test_enables {enable} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $enable} continue
    $pin disconnect
    if {$net ne "NULL"} {
      remove_undriven_cone_of_tie $net
    }
    $pin connect $enable
    incr count
  }
  if {$count} {
    puts "scan: $count clock gates take scan_enable as test enable"
  }
}

# a tie cell whose last load went
proc remove_undriven_cone_of_tie {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} return
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

proc scan_swap {} {
  set block [ord::get_db_block]
  set enable [$block findNet scan_enable]
  if {$enable eq "NULL"} {
    error "scan: the netlist has no scan_enable net"
  }
  set count 0
  foreach {inst twin} [scan_candidates] {
    replace_flop $inst $twin $enable
    incr count
  }
  connect_gate_test_enables $enable
  set left {}
  foreach inst [$block getInsts] {
    if {[is_flop $inst] && ![string match SDF* [[$inst getMaster] getName]]} {
      lappend left "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  puts "scan: $count flops swapped, [llength $left] left as they are"
  foreach line $left {
    puts "scan:   $line"
  }
  return $count
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# an output port gets the chain's last flop; whatever drove it before (a tie through a buffer) goes
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_undriven_cone $old
  }
  $bterm connect $net
}

proc remove_undriven_cone {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
  }
  set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 0 || [llength [$input getITerms]] == 1 && [[lindex [$input getITerms] 0] isOutputSignal]} {
        remove_undriven_cone $input
      }
    }
  }
}

# serpentine order: bands of rows, alternately west to east and east to west
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# stitch the scan flops of each clock into its chains, by location
proc scan_stitch {report} {
  global scan_domains scan_band_rows
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set enable [$block findNet scan_enable]

  set members {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    dict lappend members [flop_domain $inst] $inst
  }
  foreach domain [dict keys $members] {
    if {![dict exists $scan_domains $domain]} {
      error "scan: [llength [dict get $members $domain]] scan flops on $domain, which has no chains"
    }
  }

  set out [open $report w]
  set chain 0
  foreach {domain count} $scan_domains {
    if {![dict exists $members $domain]} {
      error "scan: no scan flops on $domain"
    }
    set order [serpentine [dict get $members $domain] [expr {$scan_band_rows * $row_height}]]
    set total [llength $order]
    for {set part 0} {$part < $count} {incr part} {
      set first [expr {$part * $total / $count}]
      set last [expr {($part + 1) * $total / $count - 1}]
      set previous [port_net scan_in\[$chain\]]
      foreach inst [lrange $order $first $last] {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $previous
        if {[[$inst findITerm SE] getNet] ne $enable} {
          [$inst findITerm SE] connect $enable
        }
        set previous [output_net $inst QN]
      }
      drive_port scan_out\[$chain\] $previous
      puts $out "chain $chain $domain [expr {$last - $first + 1}] [[lindex $order $first] getName] [[lindex $order $last] getName]"
      incr chain
    }
  }
  close $out
  puts "scan: $chain chains stitched"
}

# the net that reaches a chain's first scan input from its port, through the port's buffers
proc chain_head {chain} {
  set net [[[ord::get_db_block] findBTerm scan_in\[$chain\]] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return $net
      }
      if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  error "scan: no scan input behind scan_in\[$chain\]"
}

# the pin that takes a chain's last output on its way to the port: the port itself, or the input of the
# first buffer back from it whose net carries nothing else, since repair may share a flop's output net
# between the port and functional loads
proc chain_tail {chain} {
  set bterm [[ord::get_db_block] findBTerm scan_out\[$chain\]]
  set pin $bterm
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return $pin
    }
    if {![regexp {^BUF} [[$inst getMaster] getName]]} break
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads > 1} {
      return $pin
    }
    set pin [$inst findITerm A]
    set net [$pin getNet]
  }
  error "scan: no scan flop drives scan_out\[$chain\]"
}

# buffers and inverters left without loads once the scan inputs moved, the spares aside
proc remove_unloaded_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch]} continue
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} continue
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      if {$input ne "NULL" && [llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        odb::dbNet_destroy $input
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# order each clock's chains again once the tree stands: leaf by leaf, so that a flop and the next one in its
# chain mostly share a clock buffer and the shift path needs no hold padding for the skew between leaves
proc scan_restitch {report} {
  global scan_domains scan_band_rows
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set band [expr {$scan_band_rows * $row_height}]

  set heads {}
  set tails {}
  set chain 0
  foreach {domain count} $scan_domains {
    for {set part 0} {$part < $count} {incr part} {
      lappend heads [chain_head $chain]
      lappend tails [chain_tail $chain]
      incr chain
    }
  }

  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend leaves [flop_domain $inst] [list $leaf $inst]
  }

  set out [open $report w]
  set chain 0
  set crossings 0
  foreach {domain count} $scan_domains {
    # leaves in serpentine order of their flops' mean place, flops within a leaf likewise
    set groups {}
    foreach item [dict get $leaves $domain] {
      lassign $item leaf inst
      dict lappend groups $leaf $inst
    }
    set centres {}
    dict for {leaf insts} $groups {
      set x 0
      set y 0
      foreach inst $insts {
        lassign [$inst getLocation] ix iy
        incr x $ix
        incr y $iy
      }
      set row [expr {int($y / [llength $insts] / $band)}]
      set along [expr {$x / [llength $insts]}]
      lappend centres [list $row [expr {$row % 2 ? -$along : $along}] $leaf]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $centres]] {
      lappend order {*}[serpentine [dict get $groups [lindex $item 2]] $band]
    }

    set total [llength $order]
    for {set part 0} {$part < $count} {incr part} {
      set first [expr {$part * $total / $count}]
      set last [expr {($part + 1) * $total / $count - 1}]
      set previous [lindex $heads $chain]
      set previous_leaf ""
      foreach inst [lrange $order $first $last] {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $previous
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
          incr crossings
        }
        set previous_leaf $leaf
        set previous [output_net $inst QN]
      }
      set tail [lindex $tails $chain]
      $tail disconnect
      $tail connect $previous
      puts $out "chain $chain $domain [expr {$last - $first + 1}] [[lindex $order $first] getName] [[lindex $order $last] getName]"
      incr chain
    }
  }
  close $out
  puts "scan: $chain chains ordered by clock leaf, $crossings steps between leaves, [remove_unloaded_buffers] unloaded buffers removed"
}
