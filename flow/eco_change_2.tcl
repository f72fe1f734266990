source flow/config.tcl
source flow/lib.tcl
source flow/scan.tcl
source flow/eco_lib.tcl

# revision A1, change 2: a sticky late-schedule flag in STATUS bit 2, built from spare cells
# Registers drive their complements (QN) only, so the logic below works on inverted inputs where that saves a gate.
set base $::env(ECO_BASE)
set out $::env(ECO_OUT)
open_eco $base
set_routing_layers -signal $signal_layers -clock $clock_layers

# A level flop's output already drives its timeline's level and ready paths, which a long tap slowed by up to
# 22 ps on the mended A0, so a spare buffer beside the flop drives the tap.
proc timeline_full_n {index} {
  set name "g_timeline\\\[$index\\\].u_timeline.level\\\[7\\\]\$_DFFE_PP_"
  spare_gate BUFx2 timeline_full_n_$index [list A [register_output $name]] [inst_centre [inst_named $name]]
}

# The flag's next value gathers terms from the whole core. On the mended A0 its gates, each placed near its own
# inputs, crossed the core several times and missed setup by 38 ps, so every gate after the ports' own terms is
# aimed at the bridge.
set bridge_aim [inst_centre [inst_named "u_bridge.register_write\$_DFF_P_"]]

# a cellular entry waits at a full timeline
set late {}
for {set port 0} {$port < 4} {incr port} {
  set waiting_n [register_output "g_cellular\\\[$port\\\].u_port.cellular.main_valid\$_DFF_P_"]
  lappend late [spare_gate NOR2x1 late_cellular_$port [list A $waiting_n B [timeline_full_n $port]]]
}

# a connectivity entry waits at a full timeline: the crossing FIFO's read side is not empty
for {set port 0} {$port < 4} {incr port} {
  set fifo "g_connectivity\\\[$port\\\].u_port.connectivity.u_fifo"
  set differs {}
  for {set bit 0} {$bit < 3} {incr bit} {
    set read_n [register_output "$fifo.read_gray\\\[$bit\\\]\$_DFF_P_"]
    set write_n [register_output "$fifo.write_pointer_sync\\\[$bit\\\].u_sync.second_stage\$_DFF_P_"]
    lappend differs [spare_gate XOR2x1 pointer_differs_${port}_$bit [list A $read_n B $write_n]]
  }
  set low_pair [spare_gate OR2x2 pointer_differs_${port}_low [list A [lindex $differs 0] B [lindex $differs 1]]]
  set empty [spare_gate NOR2x1 fifo_empty_$port [list A $low_pair B [lindex $differs 2]]]
  set reset_n [register_output "$fifo.read_reset_n_q\$_DFF_P_"]
  set blocked [spare_gate OR2x2 fifo_blocked_$port [list A $reset_n B [timeline_full_n [expr {4 + $port}]]]]
  lappend late [spare_gate NOR2x1 late_connectivity_$port [list A $empty B $blocked] $bridge_aim]
}

# any of the eight
set none {}
foreach {first second} $late {
  lappend none [spare_gate NOR2x1 none_of_[llength $none] [list A $first B $second] $bridge_aim]
}
set some_cellular [spare_gate NAND2x1 some_cellular [list A [lindex $none 0] B [lindex $none 1]] $bridge_aim]
set some_connectivity [spare_gate NAND2x1 some_connectivity [list A [lindex $none 2] B [lindex $none 3]] \
  $bridge_aim]
set arrival_n [spare_gate NOR2x1 late_arrival_n [list A $some_cellular B $some_connectivity] $bridge_aim]

# STATUS decode: register_address (access_address[11:2]) equals 1
proc address_n {bit} {
  register_output "u_bridge.access_address\\\[$bit\\\]\$_DFFE_PP_"
}
set pairs {}
foreach {first second} {3 4 5 6 7 8 9 10} {
  lappend pairs [spare_gate NAND2x1 address_zero_${first}_$second [list A [address_n $first] B [address_n $second]]]
}
set high_lower [spare_gate OR2x2 address_high_lower [list A [lindex $pairs 0] B [lindex $pairs 1]] $bridge_aim]
set high_upper [spare_gate OR2x2 address_high_upper [list A [lindex $pairs 2] B [lindex $pairs 3]] $bridge_aim]
set bit_2 [spare_gate INVx2 address_bit_2 [list A [address_n 2]]]
set ends [spare_gate NAND2x1 address_ends [list A $bit_2 B [address_n 11]]]
set high [spare_gate OR2x2 address_high [list A $high_lower B $high_upper] $bridge_aim]
set status_n [spare_gate OR2x2 status_address_n [list A $high B $ends] $bridge_aim]

# write-one-to-clear
set write_n [register_output "u_bridge.register_write\$_DFF_P_"]
set data_n [register_output "u_bridge.register_write_data\\\[2\\\]\$_DFFE_PP_"]
set write_or_data_n [spare_gate OR2x2 clear_terms_n [list A $write_n B $data_n]]
set clear [spare_gate NOR2x1 late_clear [list A $write_or_data_n B $status_n] $bridge_aim]

# the flag: a spare scan flop on a core clock leaf, set wins over clear, cleared in core reset
set flag [take_spare SDFHx1 $bridge_aim "late_schedule flag"]
set spare_name [$flag getName]
set flag_n [[$flag findITerm QN] getNet]
touch $flag_n
set keep_n [spare_gate OR2x2 late_keep_n [list A $flag_n B $clear] $bridge_aim]
set neither [spare_gate AND2x2 late_neither [list A $arrival_n B $keep_n] $bridge_aim]
# The bridge's reset flop can sit far from the bridge, and the flag's gate on its output slowed its paths into
# the access address, so a spare buffer beside the flop drives the gate.
set reset_flop [inst_named "u_bridge.core_reset_n_q\$_DFF_P_"]
set reset_n [spare_gate BUFx2 late_reset_n [list A [register_output "u_bridge.core_reset_n_q\$_DFF_P_"]] \
  [inst_centre $reset_flop]]
set next [spare_gate NOR2x1 late_next [list A $reset_n B $neither] $bridge_aim]
join_pin $flag D $next

# read path: STATUS bit 2 joins the global read register
set read_n [register_output "u_bridge.register_read\$_DFF_P_"]
set read_terms_n [spare_gate OR2x2 status_read_terms_n [list A $read_n B $flag_n]]
set read_flag [spare_gate NOR2x1 status_read_flag [list A $read_terms_n B $status_n] $bridge_aim]
set global_bit [inst_named "u_bridge.global_read_data\\\[2\\\]\$_DFF_P_"]
set global_next [[$global_bit findITerm D] getNet]
set merged [spare_gate OR2x2 status_read_bit_2 [list A $global_next B $read_flag] [inst_centre $global_bit]]
join_pin $global_bit D $merged

# where the flag flop sits in its chain
set position 0
set net [[$flag findITerm SI] getNet]
set chain ""
for {set step 0} {$step < 2000 && $chain eq ""} {incr step} {
  foreach bterm [$net getBTerms] {
    set chain [$bterm getName]
  }
  if {$chain ne ""} break
  set driver [[net_driver $net] getInst]
  if {[string match SDF* [[$driver getMaster] getName]]} {
    incr position
    set net [[$driver findITerm SI] getNet]
  } else {
    set net [[$driver findITerm A] getNet]
  }
}
eco_note "flag flop $spare_name on clock net [[[$flag findITerm CLK] getNet] getName], [expr {$position + 1}] flops from $chain"

# the flop keeps its name in the layout; this line maps it to the register that it holds, for equivalence
eco_note "register $spare_name u_bridge.late_schedule\$_DFFE_PP_"

eco_route $out/route_drc.rpt
eco_save $out
