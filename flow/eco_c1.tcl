source flow/config.tcl
source flow/lib.tcl
source flow/scan.tcl
source flow/eco_lib.tcl
source flow/eco_reach.tcl

# revision C1: the GNSS blanking tail, built from C0's spare cells
# Registers drive their complements (QN) only, so the logic below takes inverted inputs where that saves a gate.
set base $::env(ECO_BASE)
set out $::env(ECO_OUT)
open_eco $base
set_routing_layers -signal $signal_layers -clock $clock_layers

proc input_net {name pin} {
  set net [[[inst_named $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin is not connected"
  }
  return $net
}

# a new net on a spare gate that was taken ahead of its inputs
proc new_output {gate name} {
  set output [$gate findITerm Y]
  set old [$output getNet]
  if {$old ne "NULL"} {
    touch $old
    $output disconnect
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  set net [odb::dbNet_create [ord::get_db_block] eco_$name]
  $output connect $net
  touch $net
  return $net
}

proc clock_gate_of {register} {
  set net [input_net $register CLK]
  for {set level 0} {$level < 8} {incr level} {
    set driver [[net_driver $net] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  error "eco: no clock gate ahead of $register"
}

# sources in the predictor and the bridge
set gate_register {u_predictor.blank_gate\[3\]$_DFF_P_}
set gnss_next [input_net $gate_register D]
set gnss_next_n [[[[net_driver $gnss_next] getInst] findITerm A] getNet]
if {![string match INV* [[[[net_driver $gnss_next] getInst] getMaster] getName]]} {
  error "eco: the GNSS gate's next value is not driven by an inverter"
}
set valid_next [input_net {u_predictor.counter_valid$_DFF_P_} D]
set tick_end_n [register_output {u_predictor.tick_end$_DFF_P_}]
set config_gate [clock_gate_of {u_predictor.gate_enable\[24\]$_DFFE_PP_}]
set config_enable [[$config_gate findITerm ENA] getNet]
eco_note "GATE_CONFIG\[3\] loads through [$config_gate getName], enable [$config_enable getName]"

# the enable's own reset term, buffered, serves the field's data
set enable_driver [[net_driver $config_enable] getInst]
if {![string match AO21* [[$enable_driver getMaster] getName]]} {
  error "eco: the GATE_CONFIG\[3\] enable is not the OR of a reset term and a write decode"
}
set reset_n [[$enable_driver findITerm B] getNet]

# GATE_CONFIG[3] read decode: reset released, address in the gate range, bits 3:2 both set
# The net is found by its synthesis name. The base is C0's released routed database, whose netlist and DEF
# make signoff compares with the release digests, so the name cannot change under this script.
set read_decode [[ord::get_db_block] findNet _063864_]
if {$read_decode eq "NULL"} {
  error "eco: no read decode net"
}
if {![string match AND3* [[[[net_driver $read_decode] getInst] getMaster] getName]]} {
  error "eco: the read decode net is not driven by an AND3"
}
# the decode selects GATE_CONFIG[3] in the read mux: its inverse meets the enable's bit 0 there
set decode_seen 0
foreach iterm [$read_decode getITerms] {
  if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
    foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
      set other [[$load getInst] getITerms]
      foreach pin $other {
        if {[$pin getNet] ne "NULL" && [$pin getNet] eq [[[inst_named {u_predictor.gate_enable\[24\]$_DFFE_PP_}] findITerm QN] getNet]} {
          set decode_seen 1
        }
      }
    }
  }
}
if {!$decode_seen} {
  error "eco: the read decode net does not select GATE_CONFIG\[3\] in the read mux"
}

# spares from the middle band only, between the two SRAM rows
set die [[ord::get_db_block] getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set band_low [$die yMin]
set band_high [$die yMax]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}
set reach_region [list [$die xMin] $band_low [$die xMax] $band_high]
eco_note [format "spares from the middle band, y %.2f to %.2f um" [dbu_to_um $band_low] [dbu_to_um $band_high]]

# the count beside the gate register, the field beside its enable, write data and read-back
set predictor_aim [inst_centre [inst_named $gate_register]]
proc mean_place {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [inst_centre $inst] ix iy
    incr x $ix
    incr y $iy
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}
set config_aim [mean_place [list [inst_named {u_predictor.gate_read_data\[12\]$_DFFE_PP_}] \
  [inst_named {u_bridge.register_write_data\[12\]$_DFFE_PP_}] [[net_driver $config_enable] getInst]]]

# the gate register keeps its place as the port register, and the spare gate that joins the tail term to its
# input is taken first, as the nearest to it; the gate's next value is late in the cycle
set gate_join [take_spare NAND2x1 $predictor_aim "gnss_gate_next"]

# tail field: spare flops on core_clk leaves, held through a multiplexer on the gate's enable
set tail_flops {}
set tail_n {}
for {set bit 0} {$bit < 4} {incr bit} {
  set flop [take_spare SDFHx1 $config_aim "tail\[$bit\]"]
  lappend tail_flops $flop
  set net [[$flop findITerm QN] getNet]
  touch $net
  lappend tail_n $net
}
# The enable's driver, an AO21x1 in front of the clock gate, takes one spare buffer beside it, which drives
# the tail's gates: with the mend the five spare loads on the enable's own net gave it 268 ps of slew and C1
# missed setup by 9.8 ps at the tail flops (run 38).
set enable_aim [inst_centre [[net_driver $config_enable] getInst]]
set enable_buffered [spare_gate BUFx2 tail_enable [list A $config_enable] $enable_aim]
set enable_n [spare_gate INVx2 tail_enable_n [list A $enable_buffered] $enable_aim]
for {set bit 0} {$bit < 4} {incr bit} {
  set flop [lindex $tail_flops $bit]
  set data_n [register_output "u_bridge.register_write_data\\\[[expr {12 + $bit}]\\\]\$_DFFE_PP_"]
  set load_n [spare_gate OR2x2 tail_load_n_$bit [list A $reset_n B $data_n] $config_aim]
  set next [spare_gate AOI22x1 tail_next_$bit [list A1 $enable_buffered A2 $load_n B1 $enable_n \
    B2 [lindex $tail_n $bit]] $enable_aim]
  join_pin $flop D $next
}

# read-back through the gate read-data flops 15:12, whose inputs were tied low
set read_aim [inst_centre [inst_named {u_predictor.gate_read_data\[12\]$_DFFE_PP_}]]
set decode_n [spare_gate INVx2 tail_read_decode_n [list A $read_decode] $read_aim]
for {set bit 0} {$bit < 4} {incr bit} {
  set register [inst_named "u_predictor.gate_read_data\\\[[expr {12 + $bit}]\\\]\$_DFFE_PP_"]
  set tie [[net_driver [[$register findITerm D] getNet]] getInst]
  if {![string match TIELO* [[$tie getMaster] getName]]} {
    error "eco: gate_read_data\[[expr {12 + $bit}]\] is not tied low"
  }
  set read [spare_gate NOR2x1 tail_read_$bit [list A $decode_n B [lindex $tail_n $bit]] [inst_centre $register]]
  join_pin $register D $read
}

# tail count: starts from the field in the cycle after the gate's next value was high, else from itself, and
# steps down at each phase end while not zero
set next_flop [take_spare SDFHx1 $predictor_aim "gnss_next_q"]
set next_q_n [[$next_flop findITerm QN] getNet]
touch $next_q_n
join_pin $next_flop D $gnss_next
set count_flops {}
set count_n {}
for {set bit 0} {$bit < 4} {incr bit} {
  set flop [take_spare SDFHx1 $predictor_aim "tail_count\[$bit\]"]
  lappend count_flops $flop
  set net [[$flop findITerm QN] getNet]
  touch $net
  lappend count_n $net
}

set next_q [spare_gate INVx2 tail_next_q [list A $next_q_n] $predictor_aim]
set from {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend from [spare_gate AOI22x1 tail_from_$bit [list A1 $next_q A2 [lindex $tail_n $bit] B1 $next_q_n \
    B2 [lindex $count_n $bit]] $predictor_aim]
}
set low_zero [spare_gate NOR2x1 tail_from_low_zero [list A [lindex $from 0] B [lindex $from 1]] $predictor_aim]
set high_zero [spare_gate NOR2x1 tail_from_high_zero [list A [lindex $from 2] B [lindex $from 3]] $predictor_aim]
set running [spare_gate NAND2x1 tail_running [list A $low_zero B $high_zero] $predictor_aim]
set zero [spare_gate AND2x2 tail_zero [list A $low_zero B $high_zero] $predictor_aim]

# the phase end's register feeds the sample counter's increment, so its new load sits beside it
set keep [take_spare OR2x2 [inst_centre [inst_named {u_predictor.tick_end$_DFF_P_}]] tail_step_n]
join_pin $keep A $tick_end_n
join_pin $keep B $zero
set keep [new_output $keep tail_step_n]
for {set bit 0} {$bit < 4} {incr bit} {
  set flop [lindex $count_flops $bit]
  if {$bit > 0} {
    set keep [spare_gate OR2x2 tail_keep_$bit [list A $keep B [lindex $from [expr {$bit - 1}]]] $predictor_aim]
  }
  set stepped [spare_gate XNOR2x1 tail_stepped_$bit [list A [lindex $from $bit] B $keep] $predictor_aim]
  set next [spare_gate AND2x2 tail_count_next_$bit [list A $valid_next B $stepped] [inst_centre $flop]]
  join_pin $flop D $next
}

# the join: the gate's next value or the tail term
set tail_term_n [spare_gate NAND2x1 tail_term_n [list A $valid_next B $running] $predictor_aim]
join_pin $gate_join A $gnss_next_n
join_pin $gate_join B $tail_term_n
set gate_next [new_output $gate_join gnss_gate_next]
join_pin [inst_named $gate_register] D $gate_next

# each flop's clock and its place in its chain
foreach flop [concat $tail_flops $count_flops [list $next_flop]] {
  set position 0
  set net [[$flop findITerm SI] getNet]
  set chain ""
  for {set step_count 0} {$step_count < 2000 && $chain eq ""} {incr step_count} {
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
  set clock [[[$flop findITerm CLK] getNet] getName]
  if {![string match clknet_leaf_*_core_clk $clock]} {
    error "eco: spare flop [$flop getName] is clocked by $clock, not by a free core_clk leaf"
  }
  eco_note "flop [$flop getName] on clock net $clock, [expr {$position + 1}] flops from $chain"
}

# the flops keep their names in the layout; these lines map them to the registers that they hold
for {set bit 0} {$bit < 4} {incr bit} {
  eco_note "register [[lindex $tail_flops $bit] getName] u_predictor.gnss_tail\[$bit\]\$_DFFE_PP_"
  eco_note "register [[lindex $count_flops $bit] getName] u_predictor.tail_count\[$bit\]\$_DFF_P_"
}
eco_note "register [$next_flop getName] u_predictor.gnss_next_q\$_DFF_P_"

eco_route $out/route_drc.rpt
eco_save $out
