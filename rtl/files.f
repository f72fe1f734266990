rtl/idc_pkg.sv
rtl/reset_sync.sv
rtl/sync_cell.sv
rtl/clock_gate.sv
rtl/tie_cell.sv
rtl/sram_128x64.sv
rtl/sram_256x64.sv
rtl/sram_256x32.sv
rtl/cdc_fifo.sv
rtl/schedule_port.sv
rtl/timeline.sv
rtl/window_tracker.sv
rtl/symbol_timer.sv
rtl/grid_search.sv
rtl/window_predictor.sv
rtl/mask_writer.sv
rtl/mask_store.sv
rtl/llr_lookup.sv
rtl/soft_bit_lane.sv
rtl/ring_node.sv
rtl/register_bridge.sv
rtl/mudanjiang_idc.sv
