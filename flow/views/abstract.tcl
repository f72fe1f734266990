source flow/config.tcl
source flow/views/ports.tcl

# the abstract and one corner's model, read as a top takes them: one instance of the block in a wrapper
set corner $::env(VIEWS_CORNER)
set checks $::env(VIEWS_CHECKS)
set failures {}
read_lef $tech_lef
read_lef $::env(VIEWS_LEF)
read_liberty $::env(VIEWS_LIB)

set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "views: the abstract has no macro $top"
}
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}

# the abstract's pins, the model's pins and the netlist's ports are the same set
set file [open $::env(VIEWS_PORT_LIST)]
set ports {}
foreach line [split [string trim [read $file]] \n] {
  dict set ports {*}$line
}
close $file
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    lappend failures "port $name has no pin in the abstract"
  } elseif {[dict get $pins $name] ne $direction} {
    lappend failures "pin $name is [dict get $pins $name] in the abstract, $direction in the netlist"
  }
}
dict for {name direction} $pins {
  if {![dict exists $ports $name]} {
    lappend failures "abstract pin $name is no port of the netlist"
  }
  if {![llength [get_lib_pins -quiet */$top/$name]]} {
    lappend failures "abstract pin $name is not in the model"
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "views: abstract %s, %.2f x %.2f um, %d signal pins" $top [expr {double([$master getWidth]) / $dbu}] \
  [expr {double([$master getHeight]) / $dbu}] [dict size $pins]]

# wrapper with the block's ports, bus by bus
set buses {}
set widths {}
dict for {name direction} $pins {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    dict lappend widths $base $index
    dict set buses $base $direction
  } else {
    dict set buses $name $direction
  }
}
set wrapper $checks/wrapper_$corner.v
set file [open $wrapper w]
puts $file "module views_top ([join [dict keys $buses] {, }]);"
dict for {name direction} $buses {
  if {[dict exists $widths $name]} {
    set bits [dict get $widths $name]
    puts $file "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $name;"
  } else {
    puts $file "  $direction $name;"
  }
}
puts $file "  $top block ([join [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design views_top

constrain_ports
time_ports model $corner

foreach failure $failures {
  puts "views: FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "views: abstract and model read-back passed at $corner"
