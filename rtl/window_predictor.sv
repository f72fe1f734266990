module window_predictor (
  input  logic            clock,
  input  logic            reset_n,

  input  logic            time_sync_valid,
  input  logic [31:0]     time_sync_tick,
  output logic [3:0]      blank_gate,

  input  logic            register_write,
  input  logic            register_read,
  input  logic [11:2]     register_address,
  input  logic [31:0]     register_write_data,
  output logic [31:0]     register_read_data,

  input  logic [7:0]      head_valid,
  output logic [7:0]      head_take,
  input  logic [7:0]      taken_valid,
  input  logic [7:0][63:0] taken_data,

  output logic [31:0]     tick,
  output logic            tick_valid,
  output logic [2:0]      grid_enable,

  output logic [2:0]      mark_valid,
  output logic [2:0]      mark_timeline,
  output logic [1:0]      mark_active,
  output logic [1:0][3:0] mark_class,
  output logic [1:0][3:0] mark_group,
  output logic [2:0]      step_valid,
  output logic [2:0]      step_write,
  output logic [2:0][8:0] step_symbol,
  output logic [2:0]      skip_all,
  output logic [2:0][8:0] skip_end,
  input  logic [2:0]      writer_idle
);

  localparam logic [11:2] GATE_ADDRESS = 10'h040;

  logic reset_n_q;

  always_ff @(posedge clock) begin
    reset_n_q <= reset_n;
  end

  // sample counter and tick phase
  logic        sync_valid;
  logic [31:0] sync_tick;
  logic [31:0] counter;
  logic [31:0] counter_plus_one;
  logic [3:0]  phase;
  logic        tick_end;
  logic        counter_valid;

  logic        sync_valid_next;
  logic [31:0] counter_next;
  logic [3:0]  phase_next;
  logic        tick_end_next;
  logic        counter_valid_next;

  always_comb begin
    sync_valid_next = reset_n_q && time_sync_valid;
    if (sync_valid) begin
      counter_next = sync_tick;
    end else if (tick_end) begin
      counter_next = counter_plus_one;
    end else begin
      counter_next = counter;
    end
    phase_next = (sync_valid || tick_end) ? 4'd0 : phase + 4'd1;
    tick_end_next = reset_n_q && (phase_next == 4'd11);
    counter_valid_next = reset_n_q && (counter_valid || sync_valid);
  end

  // time sync input registers
  always_ff @(posedge clock) begin
    sync_valid <= sync_valid_next;
    sync_tick <= time_sync_tick;
  end

  // The increment is ready a cycle ahead, and tick_end marks phase 11 from a register
  // of its own, as both feed the compares through counter_next.
  always_ff @(posedge clock) begin
    counter <= counter_next;
    counter_plus_one <= counter_next + 32'd1;
    tick_end <= tick_end_next;
  end

  always_ff @(posedge clock) begin
    if (!reset_n_q) begin
      phase <= '0;
      counter_valid <= 1'b0;
    end else begin
      phase <= phase_next;
      counter_valid <= counter_valid_next;
    end
  end

  assign tick = counter_valid ? counter : 32'd0;
  assign tick_valid = counter_valid;

  // gate configuration
  logic [3:0][7:0] gate_enable;
  logic [3:0][3:0] class_min;
  logic [31:0]     gate_read_data;

  always_ff @(posedge clock) begin
    if (!reset_n_q) begin
      gate_enable <= '0;
      class_min <= '0;
    end else if (register_write && (register_address[11:4] == GATE_ADDRESS[11:4])) begin
      gate_enable[register_address[3:2]] <= register_write_data[7:0];
      class_min[register_address[3:2]] <= register_write_data[11:8];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n_q || !register_read || (register_address[11:4] != GATE_ADDRESS[11:4])) begin
      gate_read_data <= '0;
    end else begin
      gate_read_data <= {20'd0, class_min[register_address[3:2]], gate_enable[register_address[3:2]]};
    end
  end

  // trackers, 4 to 7 connectivity
  logic [7:0][3:0]      gate_hit;
  logic [7:0][1:0]      window_active;
  logic [7:0][1:0][3:0] window_class;
  logic [7:0][1:0][3:0] window_group;

  for (genvar i = 0; i < 8; i++) begin : g_tracker
    logic [3:0] tracker_gate_enable;

    for (genvar v = 0; v < 4; v++) begin : g_victim
      assign tracker_gate_enable[v] = gate_enable[v][i];
    end

    window_tracker #(
      .CONNECTIVITY (i >= 4)
    ) u_tracker (
      .clock               (clock),
      .reset_n             (reset_n),
      .tick                (counter),
      .tick_plus_one       (counter_plus_one),
      .sync_tick           (sync_tick),
      .sync_select_next    (sync_valid_next),
      .advance_select_next (tick_end_next),
      .tick_valid          (counter_valid),
      .tick_valid_next     (counter_valid_next),
      .head_valid          (head_valid[i]),
      .head_take           (head_take[i]),
      .taken_valid         (taken_valid[i]),
      .taken_data          (taken_data[i]),
      .gate_enable         (tracker_gate_enable),
      .gate_class_min      (class_min),
      .gate_hit            (gate_hit[i]),
      .window_active       (window_active[i]),
      .window_class        (window_class[i]),
      .window_group        (window_group[i])
    );
  end

  // blanking gates
  logic [3:0] gate_any;

  always_comb begin
    gate_any = '0;
    for (int i = 0; i < 8; i++) begin
      gate_any = gate_any | gate_hit[i];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n_q) begin
      blank_gate <= '0;
    end else begin
      blank_gate <= gate_any;
    end
  end

  // symbol grids, each with its own catch-up search
  logic [2:0]       in_symbol;
  logic [2:0][31:0] timer_read_data;
  logic [2:0]       search_request;
  logic [2:0]       search_cancel;
  logic [2:0][15:0] search_length;
  logic [2:0][6:0]  search_remainder;
  logic [2:0][15:0] search_extra;
  logic [2:0][8:0]  search_period;
  logic [2:0][31:0] search_boundary;
  logic [2:0][31:0] search_target;
  logic [2:0][6:0]  search_fraction_start;
  logic [2:0][8:0]  search_index_start;
  logic [2:0][8:0]  search_symbol_start;
  logic [2:0]       search_grant;
  logic [2:0]       search_active;
  logic [2:0]       search_finish;
  logic [2:0][9:0]  search_advance;
  logic [2:0][8:0]  found_symbol;
  logic [2:0][31:0] found_boundary;
  logic [2:0][6:0]  found_fraction;
  logic [2:0][8:0]  found_index;

  for (genvar v = 0; v < 3; v++) begin : g_timer
    symbol_timer #(
      .VICTIM (v)
    ) u_timer (
      .clock               (clock),
      .reset_n             (reset_n),
      .register_write      (register_write),
      .register_read       (register_read),
      .register_address    (register_address),
      .register_write_data (register_write_data),
      .register_read_data  (timer_read_data[v]),
      .tick                (counter),
      .tick_valid          (counter_valid),
      .writer_idle         (writer_idle[v]),
      .grid_enable         (grid_enable[v]),
      .in_symbol           (in_symbol[v]),
      .step_valid          (step_valid[v]),
      .step_write          (step_write[v]),
      .step_symbol         (step_symbol[v]),
      .skip_all            (skip_all[v]),
      .skip_end            (skip_end[v]),
      .search_request        (search_request[v]),
      .search_cancel         (search_cancel[v]),
      .search_length         (search_length[v]),
      .search_remainder      (search_remainder[v]),
      .search_extra          (search_extra[v]),
      .search_period         (search_period[v]),
      .search_boundary       (search_boundary[v]),
      .search_target         (search_target[v]),
      .search_fraction_start (search_fraction_start[v]),
      .search_index_start    (search_index_start[v]),
      .search_symbol_start   (search_symbol_start[v]),
      .search_grant          (search_grant[v]),
      .search_active         (search_active[v]),
      .search_finish         (search_finish[v]),
      .search_advance        (search_advance[v]),
      .found_symbol          (found_symbol[v]),
      .found_boundary        (found_boundary[v]),
      .found_fraction        (found_fraction[v]),
      .found_index           (found_index[v])
    );

    // A search shared by the grids made a grid wait for the others' searches, and three grids that a sync moves
    // at once then met the marks' finality late, so each grid has a search of its own.
    grid_search #(
      .GRIDS (1)
    ) u_search (
      .clock          (clock),
      .reset_n        (reset_n),
      .request        (search_request[v]),
      .cancel         (search_cancel[v]),
      .length         (search_length[v]),
      .remainder      (search_remainder[v]),
      .extra          (search_extra[v]),
      .period         (search_period[v]),
      .boundary       (search_boundary[v]),
      .target         (search_target[v]),
      .bound_fraction (search_fraction_start[v]),
      .bound_index    (search_index_start[v]),
      .symbol         (search_symbol_start[v]),
      .grant          (search_grant[v]),
      .active         (search_active[v]),
      .done           (search_finish[v]),
      .advance        (search_advance[v]),
      .found_symbol   (found_symbol[v]),
      .found_boundary (found_boundary[v]),
      .found_fraction (found_fraction[v]),
      .found_index    (found_index[v])
    );
  end

  assign register_read_data = gate_read_data | timer_read_data[0] | timer_read_data[1] | timer_read_data[2];

  // marks, one tracker per cycle in phases 4 to 11
  // The grids settle on the tick by phase 3, so a tick is marked only if its symbol
  // is current then.
  logic [2:0] mark_tick;
  logic       mark_phase;
  logic [2:0] mark_tracker;

  always_comb begin
    mark_phase = (phase >= 4'd4) && (phase <= 4'd11);
    mark_tracker = phase[2:0] - 3'd4;
  end

  always_ff @(posedge clock) begin
    if (!reset_n_q) begin
      mark_tick <= '0;
    end else if (phase == 4'd3) begin
      mark_tick <= in_symbol;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n_q) begin
      mark_valid <= '0;
    end else begin
      mark_valid <= mark_phase ? mark_tick : 3'b000;
    end
  end

  always_ff @(posedge clock) begin
    mark_timeline <= mark_tracker;
    mark_active <= window_active[mark_tracker];
    mark_class <= window_class[mark_tracker];
    mark_group <= window_group[mark_tracker];
  end

endmodule
