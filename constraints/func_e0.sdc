# times in ps, loads in fF

source /opt/signoff/sdc.tcl

# clocks
set core_period 581.287
set connectivity_period 2083.333
set ring_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name connectivity_clk -period $connectivity_period [get_ports connectivity_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 17.5 [get_clocks core_clk]
set_clock_uncertainty -setup 62.5 [get_clocks connectivity_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

set_max_transition 60 -clock_path [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM and register-file views are typical only, so their delays get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fake*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fake*]

# test control is held off in functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# core clock interfaces
set core [at_mean_arrival core_clk]

set llr_in [get_ports {llr_in_tvalid llr_in_tdata* llr_in_tuser*}]
set_input_delay {*}$core -max 270 $llr_in
set_input_delay {*}$core -min 0 $llr_in
set_output_delay {*}$core -max 270 [get_ports llr_in_tready]
set_output_delay {*}$core -min 0 [get_ports llr_in_tready]

set llr_out [get_ports {llr_out_tvalid llr_out_tdata* llr_out_tuser*}]
set_output_delay {*}$core -max 300 $llr_out
set_output_delay {*}$core -min 0 $llr_out

set cellular_in [get_ports {cellular_schedule_valid* cellular_schedule_data* time_sync_valid time_sync_tick*}]
set_input_delay {*}$core -max 370 $cellular_in
set_input_delay {*}$core -min 0 $cellular_in
set_output_delay {*}$core -max 370 [get_ports cellular_schedule_ready*]
set_output_delay {*}$core -min 0 [get_ports cellular_schedule_ready*]

set_output_delay {*}$core -max 340 [get_ports blank_gate*]
set_output_delay {*}$core -min 0 [get_ports blank_gate*]

# connectivity clock interface
set connectivity [at_mean_arrival connectivity_clk]

set connectivity_in [get_ports {connectivity_schedule_valid* connectivity_schedule_data*}]
set_input_delay {*}$connectivity -max 1000 $connectivity_in
set_input_delay {*}$connectivity -min 0 $connectivity_in
set_output_delay {*}$connectivity -max 1000 [get_ports connectivity_schedule_ready*]
set_output_delay {*}$connectivity -min 0 [get_ports connectivity_schedule_ready*]

# ring clock interface
set ring [at_mean_arrival ring_clk]

set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_flit*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_flit*}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_flit*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_flit*}]

# test ports, 40% of the chain's clock
set core_test [get_ports {scan_enable scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core -max [expr {0.4 * $core_period}] $core_test
set_input_delay {*}$core -min 0 $core_test
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

set_input_delay {*}$connectivity -max [expr {0.4 * $connectivity_period}] [get_ports {scan_in[16] scan_in[17]}]
set_input_delay {*}$connectivity -min 0 [get_ports {scan_in[16] scan_in[17]}]
set_output_delay {*}$connectivity -max [expr {0.4 * $connectivity_period}] [get_ports {scan_out[16] scan_out[17]}]
set_output_delay {*}$connectivity -min 0 [get_ports {scan_out[16] scan_out[17]}]

set_input_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports {scan_in[18]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports {scan_out[18]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[18]}]

# reset ports
# each reset is asserted asynchronously and released through a reset_sync, so only the path into the
# synchronizers is timed, bounded by one core period
set_max_delay 581 -ignore_clock_latency -from [get_ports {core_reset_n connectivity_reset_n ring_reset_n}]
# hold is cut on the same paths: release is synchronized, and assertion may come at any time
set_false_path -hold -from [get_ports {core_reset_n connectivity_reset_n ring_reset_n}]

# clock domain crossings
# every crossing into the core is a sync_cell or a gray-pointer fifo read under a synchronized pointer;
# the bound keeps the skew between pointer bits and the data age below one core period
set_max_delay 581 -ignore_clock_latency -from [all_registers -clock connectivity_clk] -to [all_registers -clock core_clk]
# hold between asynchronous clocks has no meaning, the synchronizer absorbs it
set_false_path -hold -from [all_registers -clock connectivity_clk] -to [all_registers -clock core_clk]

# read pointers of the connectivity fifos return to the connectivity side through a sync_cell
set_max_delay 581 -ignore_clock_latency -from [all_registers -clock core_clk] -to [all_registers -clock connectivity_clk]
# hold cut for the same asynchronous crossing
set_false_path -hold -from [all_registers -clock core_clk] -to [all_registers -clock connectivity_clk]

# ring requests enter the core through a gray-pointer fifo
set_max_delay 581 -ignore_clock_latency -from [all_registers -clock ring_clk] -to [all_registers -clock core_clk]
# hold cut for the same asynchronous crossing
set_false_path -hold -from [all_registers -clock ring_clk] -to [all_registers -clock core_clk]

# responses and request read pointers return to the ring through a gray-pointer fifo and a sync_cell
set_max_delay 581 -ignore_clock_latency -from [all_registers -clock core_clk] -to [all_registers -clock ring_clk]
# hold cut for the same asynchronous crossing
set_false_path -hold -from [all_registers -clock core_clk] -to [all_registers -clock ring_clk]
