source flow/config.tcl
source flow/lib.tcl
source flow/eco_lib.tcl

# revision A1, change 1: the window end of the four connectivity aggressors becomes exclusive
set base $::env(ECO_BASE)
set out $::env(ECO_OUT)
open_eco $base
set_routing_layers -signal $signal_layers -clock $clock_layers

# each tie-high that feeds an end incrementer's carry gives its net to the nearest free tie-low
set ties {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *g_tracker*u_end_carry*u_tie [$inst getName]]} {
    lappend ties $inst
  }
}
if {[llength $ties] != 4} {
  error "eco: [llength $ties] end-carry ties found, 4 expected"
}
foreach tie [lsort -dictionary $ties] {
  if {![string match TIEHI* [[$tie getMaster] getName]]} {
    error "eco: [$tie getName] is [[$tie getMaster] getName], not a tie-high"
  }
  set net [[$tie findITerm H] getNet]
  $tie setDoNotTouch 0
  $net setDoNotTouch 0
  set low [take_spare TIELOx1 [inst_centre $tie] "carry of [$tie getName]"]
  cut_pin $tie H
  join_pin $low L $net
}

eco_route $out/route_drc.rpt
eco_save $out
