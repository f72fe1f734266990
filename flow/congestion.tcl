source flow/config.tcl
source flow/lib.tcl

# global route of a routed database again, with its detailed wires taken away, for its congestion map; the
# database is not written back
set db_dir $::env(CONGESTION_DB)
set report $::env(CONGESTION_REPORT)
set_thread_count $threads
read_db $db_dir/$top.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "congestion: $cleared routed nets cleared"
global_route -congestion_report_file $report -verbose
