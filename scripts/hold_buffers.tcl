# power and hold paths of the hold buffers listed in HOLD_REQUEST, written to HOLD_RESULT
set platform $::env(PLATFORM_DIR)
set def_file $::env(HOLD_DEF)
set spef_file $::env(HOLD_SPEF)
set sdc_file $::env(HOLD_SDC)
set macros $::env(HOLD_MACROS)
set request $::env(HOLD_REQUEST)
set result $::env(HOLD_RESULT)
set power_corner TT
set hold_corner FF

proc stop {message} {
  puts "hold buffers: FAIL: $message"
  exit 1
}

foreach file [list $def_file $spef_file $sdc_file $request] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "cannot read $file"
  }
}
set_thread_count $::env(HOLD_THREADS)
source $request

# library warnings that the flow's own timing runs show as well
foreach id {1111 1140 1212} {
  suppress_message STA $id
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file

define_corners $power_corner $hold_corner
foreach corner [list $power_corner $hold_corner] {
  foreach vt {LVT SLVT RVT} {
    foreach {group date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
      if {[llength $found] != 1} {
        stop "no single $group $vt library for corner $corner"
      }
      read_liberty -corner $corner [lindex $found 0]
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner [list $power_corner $hold_corner] {
  read_spef -corner $corner $spef_file
}

# the same hold buffers in the layout as in the netlist, each with its extracted output net
set placed [llength [get_cells -quiet hold*]]
if {$placed != [llength $buffers]} {
  stop "the layout has $placed cells named hold*, the netlist [llength $buffers] hold buffers"
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  dict set unannotated [string trim $line] 1
}
foreach buffer $buffers {
  if {[sta::find_pin $buffer/Y] eq "NULL"} {
    stop "the layout has no $buffer/Y"
  }
  if {[dict exists $unannotated $buffer/Y]} {
    stop "the output net of $buffer has no parasitics"
  }
}

set out [open $result w]

# power with the default activity, since no activity file is read
set scene [sta::find_scene $power_corner]
report_power -scene $power_corner
puts $out "design [lrange [sta::design_power $scene] 0 3]"
puts $out "macro [lrange [sta::design_power $scene] 16 19]"
foreach buffer $buffers {
  puts $out "buffer $buffer [sta::instance_power [get_cells $buffer] $scene]"
}

# the worst functional hold path through each buffer, with its clock arrivals and the delay of the hold buffers
# on it; no two buffers of a batch reach one endpoint
# early clock arrivals are read ahead, because a query between path searches can free the paths found
set clock_arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_arrivals [get_full_name $pin] [get_property $pin arrival_min_rise]
}
set count 0
foreach batch $batches {
  set pins [lmap buffer $batch { sta::find_pin $buffer/Y }]
  set paths [find_timing_paths -path_delay min -scenes $hold_corner -through $pins -group_path_count 1000000 \
    -endpoint_path_count 1]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set points [get_property $path points]
    set previous [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    set launch $previous
    if {[string first / $start] >= 0} {
      set instance [string range $start 0 [string last / $start]]
      if {[dict exists $clock_arrivals ${instance}CLK]} {
        set launch [dict get $clock_arrivals ${instance}CLK]
      } elseif {[dict exists $clock_arrivals ${instance}clk]} {
        set launch [dict get $clock_arrivals ${instance}clk]
      } elseif {[dict exists $clock_arrivals ${instance}rclk]} {
        # a register file launches its read data on its read clock
        set launch [dict get $clock_arrivals ${instance}rclk]
      } else {
        stop "no clock arrival at the register of $start"
      }
    }
    set hold_delay 0.0
    foreach point $points {
      set time [get_property $point arrival]
      if {[regexp {^hold\d+/Y$} [get_full_name [get_property $point pin]]]} {
        set hold_delay [expr {$hold_delay + $time - $previous}]
      }
      set previous $time
    }
    set capture [expr {[$path target_clk_delay] * 1e12}]
    set check [expr {[$path margin] * 1e12}]
    puts $out "path $count $start [get_full_name [get_property $path endpoint]] [get_property $path slack] $launch $capture $arrival $hold_delay $check"
  }
  incr count
}

# the worst functional hold slack at every endpoint that a hold buffer serves
set pins {}
foreach name $endpoints {
  if {[string match port:* $name]} {
    set pin [get_ports -quiet [string range $name 5 end]]
  } else {
    set pin [sta::find_pin $name]
  }
  if {$pin eq "NULL" || $pin eq ""} {
    stop "the layout has no endpoint $name"
  }
  lappend pins $pin
}
foreach path [find_timing_paths -path_delay min -scenes $hold_corner -to $pins -group_path_count 1000000 \
    -endpoint_path_count 1] {
  puts $out "endpoint [get_full_name [get_property $path endpoint]] [get_property $path slack]"
}

puts $out "worst [worst_slack -min -scene $hold_corner]"
puts $out "done"
close $out
puts "hold buffers: [llength $buffers] buffers, $count batches of paths"
