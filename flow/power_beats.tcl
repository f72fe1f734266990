source flow/config.tcl
source flow/lib.tcl

set layout $::env(POWER_BEATS_LAYOUT)
set spef $::env(POWER_BEATS_SPEF)
set vcd $::env(POWER_BEATS_VCD)
set scope $::env(POWER_BEATS_SCOPE)
set report $::env(POWER_BEATS_REPORT)
foreach file [list $layout $spef $vcd] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "power: $file is missing or empty"
  }
}

# typical corner, functional mode, final parasitics
set_thread_count $threads
read_libraries TT
read_db $layout
set ::clock_tree_built 1
read_sdc [dict get $modes func]
set_propagated_clock [all_clocks]
read_spef $spef

# a driver without parasitics is allowed only where nothing loads it (spares, ties, unused outputs)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set parasitics [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $parasitics -> unextracted]
    || ![regexp {Found 0 partially unannotated drivers} $parasitics]} {
  error "power: the parasitics report is not as expected:\n[string range $parasitics 0 400]"
}
suppress_message STA 106
set loaded {}
foreach line [split $parasitics \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "power: no pin $name"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loaded $name
  }
}
unsuppress_message STA 106
if {[llength $loaded] > 0} {
  error "power: [llength $loaded] loaded drivers have no parasitics, [lindex $loaded 0] first"
}
puts "power: $unextracted drivers without parasitics, none of them loaded"

# activity of the whole run
read_vcd -scope $scope $vcd
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> missing]} {
  error "power: no activity annotation in the report"
}

report_power
lassign [lrange [sta::design_power [sta::cmd_scene]] 0 3] internal switching leakage total

set out [open $report w]
puts $out "power: total_w $total"
puts $out "power: internal_w $internal"
puts $out "power: switching_w $switching"
puts $out "power: leakage_w $leakage"
puts $out "power: annotated $annotated [expr {$annotated + $missing}]"

# beats as the activity shows them: transitions per second and share of time high
foreach port {llr_in_tvalid llr_in_tready core_clk} {
  lassign [get_property [get_ports $port] activity] density duty origin
  puts $out "power: $port $density $duty $origin"
}

set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr macros [$master getName]
  }
}
dict for {master count} $macros {
  puts $out "power: macro_count_$master $master $count"
}
close $out
puts "power: [format %.3f [expr {1000.0 * $total}]] mW of cells and macros, written to $report"
