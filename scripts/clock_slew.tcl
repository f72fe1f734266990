# slew at every pin of the clock networks, one mode at one corner, in a fresh session
set platform $::env(PLATFORM_DIR)
set def_file $::env(SLEW_DEF)
set spef_file $::env(SLEW_SPEF)
set sdc_file $::env(SLEW_SDC)
set corner $::env(SLEW_CORNER)
set macros $::env(SLEW_MACROS)

proc stop {message} {
  puts "clock slew: FAIL: $message"
  exit 1
}

foreach file [list $def_file $spef_file $sdc_file] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "cannot read $file"
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file

set libraries {}
foreach vt {LVT SLVT RVT} {
  foreach {group date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    if {[llength $found] != 1} {
      stop "no single $group $vt library for corner $corner"
    }
    lappend libraries {*}$found
  }
}
foreach macro $macros {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
  read_liberty $library
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

# pins on the clock networks: clock ports, tree buffers, clock gates, muxes, register and macro clock pins
set network {}
foreach pin [get_pins -hierarchical *] {
  if {[llength [get_property $pin clocks]]} {
    dict set network [get_full_name $pin] $pin
  }
}
set ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend ports $source
  }
}
set registers [all_registers -clock_pins]
if {![llength $registers] || ![llength $ports]} {
  stop "no clock ports or register clock pins"
}
set missing 0
foreach pin $registers {
  if {![dict exists $network [get_full_name $pin]]} {
    incr missing
  }
}
if {$missing} {
  stop "$missing register clock pins are reached by no clock"
}

# every net of the networks needs its extracted parasitics
set unannotated {}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {[dict exists $network $name]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  stop "[llength $unannotated] drivers of clock nets have no parasitics, such as [lindex $unannotated 0]"
}

foreach port $ports {
  puts [format "slew %s %.2f" [get_full_name $port] [get_property $port slew_max]]
}
dict for {name pin} $network {
  puts [format "slew %s %.2f" $name [get_property $pin slew_max]]
}
puts "clock slew: [dict size $network] pins, [llength $registers] register and macro clock pins"
