source flow/config.tcl
source flow/lib.tcl
source flow/views/ports.tcl

# netlist, parasitics and constraints of the hand-off, read back as a top's timing session takes them
set views $::env(VIEWS_OUT)
set spefs $::env(VIEWS_SPEFS)
set sdcs $::env(VIEWS_SDCS)
set_thread_count $threads
set failures {}

# runs a reading step, shows its messages and keeps every object that it could not match
proc checked {step script} {
  global failures
  sta::redirect_string_begin
  set code [catch { uplevel 1 $script } result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code} {
    error "$step: $result"
  }
  foreach line [split $text \n] {
    if {[regexp {WARNING.*(not found|no valid objects)} $line]} {
      lappend failures "$step: $line"
    }
  }
}

read_physical
read_libraries SS
checked netlist { read_verilog $views/$top.v }
checked netlist { link_design $top }

# every cell of the netlist has a timing view
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
dict for {master count} $masters {
  if {![llength [get_lib_cells -quiet */$master]]} {
    lappend failures "netlist: $count instances of $master have no Liberty cell"
  }
}
puts "views: netlist [llength [$block getInsts]] instances of [dict size $masters] cells,\
  [llength [$block getBTerms]] ports"

set ports [open $::env(VIEWS_PORT_LIST) w]
foreach bterm [$block getBTerms] {
  puts $ports "[$bterm getName] [string tolower [$bterm getIoType]]"
}
close $ports

# A driver may go without parasitics only where it has no load: a spare cell's open output, or a one-pin net
# that the router leaves alone.
proc check_annotation {spef} {
  global failures
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set reasons {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      if {[regexp {Found (\d+) partially} $name -> partial] && $partial > 0} {
        lappend failures "$spef: $partial drivers are partly annotated"
      }
      continue
    }
    set iterm [$block findITerm $name]
    set bterm [$block findBTerm $name]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
    } elseif {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } else {
      lappend failures "$spef: unknown driver $name"
      continue
    }
    if {$net eq "NULL"} {
      dict incr reasons "open output"
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      dict incr reasons "net without load"
    } else {
      lappend failures "$spef: $name drives [$net getName] without parasitics"
    }
  }
  set listed [join [lmap {reason count} $reasons { format "%d %s" $count $reason }] ", "]
  puts "views: $spef unannotated drivers: [expr {$listed eq "" ? "none" : $listed}]"
}

foreach spef $spefs {
  checked $spef { read_spef $spef }
  check_annotation [file tail $spef]
  if {[string match *_SS.spef $spef]} {
    constrain_ports
    time_ports netlist SS
  }
}

foreach {mode sdc} $sdcs {
  checked $mode { read_sdc -mode $mode $sdc }
}

foreach failure $failures {
  puts "views: FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "views: netlist read-back passed"
