module mudanjiang_idc #(
  parameter int LANES = idc_pkg::LANES
) (
  input  logic                    core_clk,
  input  logic                    core_reset_n,
  input  logic                    connectivity_clk,
  input  logic                    connectivity_reset_n,
  input  logic                    ring_clk,
  input  logic                    ring_reset_n,

  input  logic                    llr_in_tvalid,
  output logic                    llr_in_tready,
  input  logic [8*LANES-1:0]      llr_in_tdata,
  input  logic [11+5*LANES-1:0]   llr_in_tuser,
  output logic                    llr_out_tvalid,
  output logic [8*LANES-1:0]      llr_out_tdata,
  output logic [11+5*LANES-1:0]   llr_out_tuser,

  input  logic [3:0]              cellular_schedule_valid,
  output logic [3:0]              cellular_schedule_ready,
  input  logic [255:0]            cellular_schedule_data,
  input  logic [3:0]              connectivity_schedule_valid,
  output logic [3:0]              connectivity_schedule_ready,
  input  logic [255:0]            connectivity_schedule_data,

  input  logic                    time_sync_valid,
  input  logic [31:0]             time_sync_tick,
  output logic [3:0]              blank_gate,

  input  logic                    ring_in_valid,
  input  logic [49:0]             ring_in_flit,
  output logic                    ring_out_valid,
  output logic [49:0]             ring_out_flit,

  input  logic                    scan_enable,
  input  logic                    scan_mode,
  input  logic [18:0]             scan_in,
  output logic [18:0]             scan_out
);

  // reset synchronizers
  logic core_reset_sync_n;
  logic core_ready_reset_n;

  // The core readys fall with the reset pin itself: the registers behind them stay cleared until the
  // synchronized reset has been released for two edges, so the pin's release never raises a ready, and
  // no synchronizer lies on the readys' port paths.
  assign core_ready_reset_n = core_reset_n;
  logic connectivity_reset_core_n;
  logic ring_reset_core_n;
  logic connectivity_reset_sync_n;
  logic ring_reset_sync_n;
  logic core_reset_ring_n;

  reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .reset_n_in  (core_reset_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_reset_sync_n)
  );

  reset_sync u_connectivity_reset_core_sync (
    .clock       (core_clk),
    .reset_n_in  (connectivity_reset_n),
    .scan_mode   (scan_mode),
    .reset_n_out (connectivity_reset_core_n)
  );

  reset_sync u_ring_reset_core_sync (
    .clock       (core_clk),
    .reset_n_in  (ring_reset_n),
    .scan_mode   (scan_mode),
    .reset_n_out (ring_reset_core_n)
  );

  reset_sync u_connectivity_reset_sync (
    .clock       (connectivity_clk),
    .reset_n_in  (connectivity_reset_n),
    .scan_mode   (scan_mode),
    .reset_n_out (connectivity_reset_sync_n)
  );

  reset_sync u_ring_reset_sync (
    .clock       (ring_clk),
    .reset_n_in  (ring_reset_n),
    .scan_mode   (scan_mode),
    .reset_n_out (ring_reset_sync_n)
  );

  reset_sync u_core_reset_ring_sync (
    .clock       (ring_clk),
    .reset_n_in  (core_reset_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_reset_ring_n)
  );

  // register bus
  logic        register_write;
  logic        register_read;
  logic [11:2] register_address;
  logic [31:0] register_write_data;
  logic [31:0] predictor_read_data;
  logic [2:0][31:0] writer_read_data;
  logic [31:0] unit_read_data;

  assign unit_read_data = predictor_read_data | writer_read_data[0] | writer_read_data[1] | writer_read_data[2];

  // schedule ports and timelines
  logic [2:0]       store_clearing;
  logic [2:0]       store_holding;
  logic             clearing;
  logic [7:0]       entry_valid;
  logic [7:0]       entry_ready;
  logic [7:0][63:0] entry_data;
  logic [7:0]       head_valid;
  logic [7:0]       head_take;
  logic [7:0]       taken_valid;
  logic [7:0][63:0] taken_data;
  logic [7:0][7:0]  timeline_level;
  logic [7:0]       timeline_full;

  assign clearing = |store_clearing;

  for (genvar port = 0; port < 4; port++) begin : g_cellular
    schedule_port #(
      .CROSSING (0)
    ) u_port (
      .core_clock          (core_clk),
      .core_reset_n        (core_reset_sync_n),
      .ready_reset_n       (core_ready_reset_n),
      .clearing            (clearing),
      .source_clock        (core_clk),
      .source_reset_n      (core_reset_sync_n),
      .source_reset_core_n (core_reset_sync_n),
      .port_valid          (cellular_schedule_valid[port]),
      .port_ready          (cellular_schedule_ready[port]),
      .port_data           (cellular_schedule_data[64*port +: 64]),
      .entry_valid         (entry_valid[port]),
      .entry_ready         (entry_ready[port]),
      .entry_data          (entry_data[port])
    );
  end

  for (genvar port = 0; port < 4; port++) begin : g_connectivity
    schedule_port #(
      .CROSSING (1)
    ) u_port (
      .core_clock          (core_clk),
      .core_reset_n        (core_reset_sync_n),
      .ready_reset_n       (core_ready_reset_n),
      .clearing            (clearing),
      .source_clock        (connectivity_clk),
      .source_reset_n      (connectivity_reset_sync_n),
      .source_reset_core_n (connectivity_reset_core_n),
      .port_valid          (connectivity_schedule_valid[port]),
      .port_ready          (connectivity_schedule_ready[port]),
      .port_data           (connectivity_schedule_data[64*port +: 64]),
      .entry_valid         (entry_valid[4+port]),
      .entry_ready         (entry_ready[4+port]),
      .entry_data          (entry_data[4+port])
    );
  end

  for (genvar index = 0; index < 8; index++) begin : g_timeline
    timeline u_timeline (
      .clock          (core_clk),
      .reset_n        (core_reset_sync_n),
      .scan_enable    (scan_enable),
      .entry_valid    (entry_valid[index]),
      .entry_ready    (entry_ready[index]),
      .entry_data     (entry_data[index]),
      .head_valid     (head_valid[index]),
      .head_take      (head_take[index]),
      .taken_valid    (taken_valid[index]),
      .taken_data     (taken_data[index]),
      .level          (timeline_level[index]),
      .full           (timeline_full[index])
    );
  end

  // window predictor and mask writers
  logic [31:0]      tick;
  logic             tick_valid;
  logic [2:0]       grid_enable;
  logic [2:0]       mark_valid;
  logic [2:0]       mark_timeline;
  logic [1:0]       mark_active;
  logic [1:0][3:0]  mark_class;
  logic [1:0][3:0]  mark_group;
  logic [2:0]       step_valid;
  logic [2:0]       step_write;
  logic [2:0][8:0]  step_symbol;
  logic [2:0]       skip_all;
  logic [2:0][8:0]  skip_end;
  logic [2:0]       flag_valid;
  logic [2:0]       lookup_keep;
  logic [2:0]       flag_all;
  logic [2:0][8:0]  flag_first;
  logic [2:0][8:0]  flag_end;
  logic [2:0]       writer_idle;
  logic [2:0]       word_valid;
  logic [2:0]       word_ready;
  logic [2:0][8:0]  word_symbol;
  logic [2:0][63:0] word_mask;
  logic [2:0][31:0] word_scale;
  logic [2:0]       lookup_valid;
  logic [8:0]       lookup_symbol;
  logic [2:0][63:0] read_mask;
  logic [2:0][31:0] read_scale;

  window_predictor u_predictor (
    .clock               (core_clk),
    .reset_n             (core_reset_sync_n),
    .time_sync_valid     (time_sync_valid),
    .time_sync_tick      (time_sync_tick),
    .blank_gate          (blank_gate),
    .register_write      (register_write),
    .register_read       (register_read),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (predictor_read_data),
    .head_valid          (head_valid),
    .head_take           (head_take),
    .taken_valid         (taken_valid),
    .taken_data          (taken_data),
    .tick                (tick),
    .tick_valid          (tick_valid),
    .grid_enable         (grid_enable),
    .mark_valid          (mark_valid),
    .mark_timeline       (mark_timeline),
    .mark_active         (mark_active),
    .mark_class          (mark_class),
    .mark_group          (mark_group),
    .step_valid          (step_valid),
    .step_write          (step_write),
    .step_symbol         (step_symbol),
    .skip_all            (skip_all),
    .skip_end            (skip_end),
    .writer_idle         (writer_idle)
  );

  for (genvar victim = 0; victim < 3; victim++) begin : g_victim
    mask_writer #(
      .VICTIM (victim)
    ) u_writer (
      .clock               (core_clk),
      .reset_n             (core_reset_sync_n),
      .register_write      (register_write),
      .register_read       (register_read),
      .register_address    (register_address),
      .register_write_data (register_write_data),
      .register_read_data  (writer_read_data[victim]),
      .mark_valid          (mark_valid[victim]),
      .mark_timeline       (mark_timeline),
      .mark_active         (mark_active),
      .mark_class          (mark_class),
      .mark_group          (mark_group),
      .step_valid          (step_valid[victim]),
      .step_write          (step_write[victim]),
      .step_symbol         (step_symbol[victim]),
      .skip_all            (skip_all[victim]),
      .skip_end            (skip_end[victim]),
      .writer_idle         (writer_idle[victim]),
      .flag_valid          (flag_valid[victim]),
      .flag_all            (flag_all[victim]),
      .flag_first          (flag_first[victim]),
      .flag_end            (flag_end[victim]),
      .word_valid          (word_valid[victim]),
      .word_ready          (word_ready[victim]),
      .word_symbol         (word_symbol[victim]),
      .word_mask           (word_mask[victim]),
      .word_scale          (word_scale[victim])
    );

    mask_store u_store (
      .clock         (core_clk),
      .reset_n       (core_reset_sync_n),
      .scan_enable   (scan_enable),
      .word_valid    (word_valid[victim]),
      .word_ready    (word_ready[victim]),
      .word_symbol   (word_symbol[victim]),
      .word_mask     (word_mask[victim]),
      .word_scale    (word_scale[victim]),
      .flag_valid    (flag_valid[victim]),
      .flag_all      (flag_all[victim]),
      .flag_first    (flag_first[victim]),
      .flag_end      (flag_end[victim]),
      .lookup_valid  (lookup_valid[victim]),
      .lookup_symbol (lookup_symbol),
      .read_mask     (read_mask[victim]),
      .read_scale    (read_scale[victim]),
      .lookup_keep   (lookup_keep[victim]),
      .clearing      (store_clearing[victim]),
      .holding       (store_holding[victim])
    );
  end

  // llr path
  logic [6:3]             stage_valid;
  logic [8*LANES-1:0]     lane_llr;
  logic [5*LANES-1:0]     lane_subband;
  logic [63:0]            lane_mask;
  logic [31:0]            lane_scale;

  llr_lookup #(
    .LANES (LANES)
  ) u_lookup (
    .clock          (core_clk),
    .reset_n        (core_reset_sync_n),
    .ready_reset_n  (core_ready_reset_n),
    .llr_in_tvalid  (llr_in_tvalid),
    .llr_in_tready  (llr_in_tready),
    .llr_in_tdata   (llr_in_tdata),
    .llr_in_tuser   (llr_in_tuser),
    .llr_out_tvalid (llr_out_tvalid),
    .llr_out_tuser  (llr_out_tuser),
    .grid_enable    (grid_enable),
    .store_clearing (store_clearing),
    .store_holding  (store_holding),
    .lookup_keep    (lookup_keep),
    .lookup_valid   (lookup_valid),
    .lookup_symbol  (lookup_symbol),
    .read_mask      (read_mask),
    .read_scale     (read_scale),
    .stage_valid    (stage_valid),
    .lane_llr       (lane_llr),
    .lane_subband   (lane_subband),
    .lane_mask      (lane_mask),
    .lane_scale     (lane_scale)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    soft_bit_lane u_lane (
      .clock       (core_clk),
      .stage_valid (stage_valid),
      .llr         (lane_llr[8*lane +: 8]),
      .subband     (lane_subband[5*lane +: 5]),
      .mask        (lane_mask),
      .scale       (lane_scale),
      .llr_out     (llr_out_tdata[8*lane +: 8])
    );
  end

  // register ring
  logic        request_valid;
  logic        request_ready;
  logic [1:0]  request_opcode;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        response_valid;
  logic        response_ready;
  logic [15:0] response_address;
  logic [31:0] response_data;

  ring_node u_ring_node (
    .ring_clock         (ring_clk),
    .ring_reset_n       (ring_reset_sync_n),
    .core_in_reset_ring (~core_reset_ring_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_flit       (ring_in_flit),
    .ring_out_valid     (ring_out_valid),
    .ring_out_flit      (ring_out_flit),
    .core_clock         (core_clk),
    .ring_reset_core_n  (ring_reset_core_n),
    .request_valid      (request_valid),
    .request_ready      (request_ready),
    .request_opcode     (request_opcode),
    .request_address    (request_address),
    .request_data       (request_data),
    .response_valid     (response_valid),
    .response_ready     (response_ready),
    .response_address   (response_address),
    .response_data      (response_data)
  );

  register_bridge #(
    .LANES (LANES)
  ) u_bridge (
    .clock               (core_clk),
    .ring_reset_core_n   (ring_reset_core_n),
    .core_reset_n        (core_reset_sync_n),
    .request_valid       (request_valid),
    .request_ready       (request_ready),
    .request_opcode      (request_opcode),
    .request_address     (request_address),
    .request_data        (request_data),
    .response_valid      (response_valid),
    .response_ready      (response_ready),
    .response_address    (response_address),
    .response_data       (response_data),
    .register_write      (register_write),
    .register_read       (register_read),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (unit_read_data),
    .tick                (tick),
    .tick_valid          (tick_valid),
    .clearing            (clearing),
    .timeline_full       (timeline_full),
    .timeline_level      (timeline_level)
  );

  // scan chains are stitched in layout
  assign scan_out = '0;

endmodule
