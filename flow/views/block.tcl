source flow/config.tcl
source flow/lib.tcl
source flow/views/ports.tcl

# the block's own port timing on its routed database, one corner a session as for its model
set database $::env(VIEWS_DB)
set views $::env(VIEWS_OUT)
set corner $::env(VIEWS_CORNER)
set_thread_count $threads
read_libraries $corner
read_db $database/$top.odb
read_spef $views/${top}_$corner.spef
constrain_ports

# insertion delays for the top's clock balance, before the derates
report_clock_latency

time_ports block $corner
