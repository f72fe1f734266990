# one port of each interface, with the clock that times it
set views_ports {
  llr_in_tvalid core_clk
  llr_out_tvalid core_clk
  cellular_schedule_valid[0] core_clk
  connectivity_schedule_valid[0] connectivity_clk
  blank_gate[0] core_clk
  ring_in_valid ring_clk
  ring_out_valid ring_clk
}
set views_load 5
set views_ocv 0.05
set views_period 10000

# clocks, test controls held off and the ports' own delays and loads
proc constrain_ports {} {
  global views_ports views_load views_period
  foreach clock {core_clk connectivity_clk ring_clk} {
    create_clock -name $clock -period $views_period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports {scan_enable scan_mode}]
  foreach {name clock} $views_ports {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
      set_load $views_load $port
    }
  }
}

# The block and its model are timed on the same terms: ideal clock and input edges, the constraints' 5% OCV,
# no uncertainty and 5 fF on outputs. The model keeps the derates in its checks and leaves its delay arcs to the
# top's derates, so these terms count each derate once on both sides. Inputs give setup, outputs clock to output.
proc time_ports {label corner} {
  global views_ports views_ocv views_period
  set_timing_derate -early [expr {1 - $views_ocv}]
  set_timing_derate -late [expr {1 + $views_ocv}]
  set srams [get_lib_cells -quiet */fake*]
  if {[llength $srams]} {
    set_timing_derate -early -cell_delay [expr {1 - 2 * $views_ocv}] $srams
    set_timing_derate -late -cell_delay [expr {1 + 2 * $views_ocv}] $srams
  }

  foreach {name clock} $views_ports {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      set kind setup
      set ends [find_timing_paths -from $port -to [get_clocks $clock] -path_delay max]
    } else {
      set kind clock_to_output
      set ends [find_timing_paths -from [get_clocks $clock] -to $port -path_delay max]
    }
    if {![llength $ends]} {
      error "views: no path of $clock at $name"
    }
    set value [expr {$views_period - [get_property [lindex $ends 0] slack]}]
    puts [format "views: port %s %s %s %s %s %.2f" $label $corner $kind $name $clock $value]
  }
}
