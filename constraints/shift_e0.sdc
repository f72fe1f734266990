# times in ps, loads in fF

source /opt/signoff/sdc.tcl

# clocks
set period 10000

create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name connectivity_clk -period $period [get_ports connectivity_clk]
create_clock -name ring_clk -period $period [get_ports ring_clk]

set_clock_uncertainty -setup 300 [all_clocks]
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

# test mode is held on for the whole shift, which also hands the resets to their ports
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# every functional port has 4 ns in shift
set budget 4000

# core clock ports
set core [at_mean_arrival core_clk]

set core_in [get_ports {llr_in_tvalid llr_in_tdata* llr_in_tuser* cellular_schedule_valid* cellular_schedule_data*
  time_sync_valid time_sync_tick* core_reset_n connectivity_reset_n ring_reset_n scan_enable scan_mode
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
  scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core -max $budget $core_in
set_input_delay {*}$core -min 0 $core_in

set core_out [get_ports {llr_in_tready llr_out_tvalid llr_out_tdata* llr_out_tuser* cellular_schedule_ready*
  blank_gate* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core -max $budget $core_out
set_output_delay {*}$core -min 0 $core_out

# connectivity clock ports
set connectivity [at_mean_arrival connectivity_clk]

set connectivity_in [get_ports {connectivity_schedule_valid* connectivity_schedule_data* scan_in[16] scan_in[17]}]
set_input_delay {*}$connectivity -max $budget $connectivity_in
set_input_delay {*}$connectivity -min 0 $connectivity_in

set connectivity_out [get_ports {connectivity_schedule_ready* scan_out[16] scan_out[17]}]
set_output_delay {*}$connectivity -max $budget $connectivity_out
set_output_delay {*}$connectivity -min 0 $connectivity_out

# ring clock ports
set ring [at_mean_arrival ring_clk]

set_input_delay {*}$ring -max $budget [get_ports {ring_in_valid ring_in_flit* scan_in[18]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_flit* scan_in[18]}]
set_output_delay {*}$ring -max $budget [get_ports {ring_out_valid ring_out_flit* scan_out[18]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_flit* scan_out[18]}]

# clock domain crossings
# chains never mix clocks, and the functional crossings stay asynchronous as in the functional mode,
# bounded by one core period through their sync_cell or gray-pointer fifo
set_max_delay 581 -ignore_clock_latency -from [all_registers -clock connectivity_clk] -to [all_registers -clock core_clk]
# hold between asynchronous clocks has no meaning, the synchronizer absorbs it
set_false_path -hold -from [all_registers -clock connectivity_clk] -to [all_registers -clock core_clk]

# read pointers of the connectivity fifos
set_max_delay 581 -ignore_clock_latency -from [all_registers -clock core_clk] -to [all_registers -clock connectivity_clk]
# hold cut for the same asynchronous crossing
set_false_path -hold -from [all_registers -clock core_clk] -to [all_registers -clock connectivity_clk]

# ring requests into the core
set_max_delay 581 -ignore_clock_latency -from [all_registers -clock ring_clk] -to [all_registers -clock core_clk]
# hold cut for the same asynchronous crossing
set_false_path -hold -from [all_registers -clock ring_clk] -to [all_registers -clock core_clk]

# ring responses and request read pointers
set_max_delay 581 -ignore_clock_latency -from [all_registers -clock core_clk] -to [all_registers -clock ring_clk]
# hold cut for the same asynchronous crossing
set_false_path -hold -from [all_registers -clock core_clk] -to [all_registers -clock ring_clk]
