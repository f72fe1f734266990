# revision B0: register enables become clock gates of one named cell
set gate_cell ICGx2_ASAP7_75t_L
unset_dont_use $gate_cell

# The sample counter feeds every tracker's compare on the next edge, port registers must stay near the mean
# clock arrival for the port budgets, and synchronizer and reset stages keep a plain clock. The look-up and
# lane stages load with 83% of the workload's cycles, where a gate and its buffers cost what it saves. The
# grid search's registers whose enable is its test at the end of the cycle keep a plain clock.
set_clock_gating -cells $gate_cell -min_bits 8 -max_bits 32 -except {
  u_predictor.counter* u_predictor.tick_end* u_predictor.sync_* u_predictor.blank_gate*
  g_cellular* g_connectivity* u_ring_node* u_lookup* g_lane*
  *sync* *reset_n_q*
  *.u_timer.search_fraction* *.u_timer.search_index* *.u_timer.search_up* *.u_timer.stack_*
  *.u_timer.stride_log*
}
