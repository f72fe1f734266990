module window_tracker #(
  parameter bit CONNECTIVITY = 1'b0
) (
  input  logic            clock,
  input  logic            reset_n,

  input  logic [31:0]     tick,
  input  logic [31:0]     tick_plus_one,
  input  logic [31:0]     sync_tick,
  input  logic            sync_select_next,
  input  logic            advance_select_next,
  input  logic            tick_valid,
  input  logic            tick_valid_next,

  input  logic            head_valid,
  output logic            head_take,
  input  logic            taken_valid,
  input  logic [63:0]     taken_data,

  input  logic [3:0]      gate_enable,
  input  logic [3:0][3:0] gate_class_min,

  output logic [3:0]      gate_hit,
  output logic [1:0]      window_active,
  output logic [1:0][3:0] window_class,
  output logic [1:0][3:0] window_group
);

  logic reset_n_q;

  always_ff @(posedge clock) begin
    reset_n_q <= reset_n;
  end

  // own copy of the counter's next value
  // The selects are copied here so that the wide mux and its fan-out to the compares
  // stay local to the tracker.
  logic        sync_select;
  logic        advance_select;
  logic [31:0] tick_next;

  always_ff @(posedge clock) begin
    sync_select <= sync_select_next;
    advance_select <= advance_select_next;
  end

  always_comb begin
    if (sync_select) begin
      tick_next = sync_tick;
    end else if (advance_select) begin
      tick_next = tick_plus_one;
    end else begin
      tick_next = tick;
    end
  end

  // end incrementer carry
  logic carry_in;

  if (CONNECTIVITY) begin : g_inclusive_end
    tie_cell #(
      .VALUE (1'b1)
    ) u_end_carry (
      .tie (carry_in)
    );
  end else begin : g_exclusive_end
    assign carry_in = 1'b0;
  end

  // The test for a window of duration 0 reads the carry through a register: timing analysis takes the tie
  // cell's output as a constant and would leave the test's logic out of timing repair, and the metal change
  // that ties the carry low makes it live.
  logic inclusive_q;

  always_ff @(posedge clock) inclusive_q <= carry_in;

  // slots
  logic [1:0]       slot_valid;
  logic [1:0]       slot_loading;
  logic [1:0]       slot_first;
  logic [1:0]       slot_ended;
  logic [1:0]       slot_empty;
  logic [1:0][31:0] slot_start;
  logic [1:0][31:0] slot_end;
  logic [1:0]       slot_wrap;
  logic [1:0][3:0]  slot_class;
  logic [1:0][3:0]  slot_group;
  logic [1:0][3:0]  slot_gate;

  // compare results
  logic [1:0]       start_reached;
  logic [1:0]       below_end_low;
  logic [1:0]       end_msb_differs;
  logic [1:0]       before_end;
  logic [1:0]       ended;
  logic [1:0]       active;

  // take and load pipeline
  // Entries are taken one every two cycles and pass the capture and sum stages in order, each stage holding
  // its entry while the one ahead of it waits. The sum stage writes a free slot, which turns valid a cycle
  // later. An entry of duration 0 leaves at the capture stage while the counter is valid, and a window that
  // has ended when it reaches its slot is dropped there in its first cycle, so neither waits for a window
  // ahead of it to end.
  logic        capture_valid;
  logic [31:0] capture_start;
  logic [19:0] capture_duration;
  logic [3:0]  capture_class;
  logic [3:0]  capture_group;
  logic        sum_valid;
  logic        sum_empty;
  logic [31:0] sum_start;
  logic [15:0] sum_low;
  logic        sum_low_carry;
  logic [3:0]  sum_duration_high;
  logic [3:0]  sum_class;
  logic [3:0]  sum_group;

  // entries taken and not yet dropped, in the stages and the slots
  // Two are allowed, or four while the tracker drops entries: the two stages can then hold the windows
  // that follow the last dropped entry. A drop decrements the count a cycle late, which only delays a take.
  logic [2:0]  held;
  logic        drop_mode;

  logic       capture_empty;
  logic       capture_drop;
  logic       capture_move;
  logic [1:0] slot_free;
  logic [1:0] slot_land;
  logic       sum_land;
  logic [1:0] slot_keep;
  logic [1:0] slot_retire;
  logic [1:0] retire_count;
  logic       take_start;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_free[s] = (!slot_valid[s] || slot_ended[s]) && !slot_loading[s];
      slot_keep[s] = slot_valid[s] && !slot_ended[s];
      slot_retire[s] = tick_valid && slot_keep[s] && (ended[s] || slot_empty[s]);
    end
    slot_land[0] = sum_valid && slot_free[0];
    slot_land[1] = sum_valid && !slot_free[0] && slot_free[1];
    sum_land = sum_valid && (slot_free != 2'b00);
    // with the inclusive end (carry_in high) a window of duration 0 lasts one tick
    capture_empty = (capture_duration == 20'd0) && !inclusive_q;
    capture_drop = capture_valid && capture_empty && tick_valid;
    capture_move = capture_valid && !capture_drop && (!sum_valid || sum_land);
    retire_count = {1'b0, slot_retire[0]} + {1'b0, slot_retire[1]};
    take_start = !head_take && head_valid && !held[2] && (drop_mode || !held[1]);
  end

  // take from the timeline
  // A take waits a cycle after the one before it, because head_valid does not yet show the take in flight.
  always_ff @(posedge clock) begin
    if (!reset_n_q) begin
      head_take <= 1'b0;
    end else begin
      head_take <= take_start;
    end
  end

  // drop mode
  // It starts with an entry dropped at the capture stage, a window that has ended in its first cycle in a
  // slot, or the last held window ending. It ends with a window that has not ended in its first cycle, and
  // whenever the timeline is empty.
  logic drop_set;
  logic live_arrival;

  always_comb begin
    drop_set = capture_drop || ((slot_retire & slot_first) != 2'b00)
               || ((slot_retire != 2'b00) && (held == {1'b0, retire_count}));
    live_arrival = (slot_first & ~slot_retire) != 2'b00;
  end

  always_ff @(posedge clock) begin
    if (!reset_n_q) begin
      held <= '0;
      drop_mode <= 1'b0;
    end else begin
      held <= held + {2'b00, take_start} - {2'b00, capture_drop} - {1'b0, retire_count};
      drop_mode <= head_valid && (drop_set || (drop_mode && !live_arrival));
    end
  end

  // capture and sum stages
  always_ff @(posedge clock) begin
    if (!reset_n_q) begin
      capture_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      capture_valid <= taken_valid || (capture_valid && !capture_drop && !capture_move);
      sum_valid <= capture_move || (sum_valid && !sum_land);
    end
  end

  // The window wraps when start + duration (+ carry_in) passes 2^32, which is end < start. The
  // stages load only with an entry in them, since nothing reads them otherwise. The low half of
  // the sum, with carry_in, is taken in the sum stage and the high half as the slot's end is written.
  always_ff @(posedge clock) begin
    if (taken_valid) begin
      capture_start <= taken_data[31:0];
      capture_duration <= taken_data[51:32];
      capture_class <= taken_data[55:52];
      capture_group <= taken_data[59:56];
    end
    if (capture_move) begin
      {sum_low_carry, sum_low} <= {1'b0, capture_start[15:0]} + {1'b0, capture_duration[15:0]} + {16'd0, carry_in};
      sum_start <= capture_start;
      sum_duration_high <= capture_duration[19:16];
      sum_class <= capture_class;
      sum_group <= capture_group;
      sum_empty <= capture_empty;
    end
  end

  logic [15:0] end_high;
  logic        end_carry;

  assign {end_carry, end_high} = {1'b0, sum_start[31:16]} + {13'd0, sum_duration_high} + {16'd0, sum_low_carry};

  always_ff @(posedge clock) begin
    for (int s = 0; s < 2; s++) begin
      if (slot_land[s]) begin
        slot_start[s] <= sum_start;
        slot_end[s] <= {end_high, sum_low};
        slot_wrap[s] <= end_carry;
        slot_class[s] <= sum_class;
        slot_group[s] <= sum_group;
        slot_empty[s] <= sum_empty;
      end
    end
  end

  // slot control
  always_ff @(posedge clock) begin
    if (!reset_n_q) begin
      slot_valid <= 2'b00;
      slot_loading <= 2'b00;
      slot_first <= 2'b00;
      slot_ended <= 2'b00;
    end else begin
      slot_valid <= slot_loading | slot_keep;
      slot_loading <= slot_land;
      slot_first <= slot_loading;
      slot_ended <= slot_retire;
    end
  end

  // gate qualifiers per victim
  logic [1:0] valid_next;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      valid_next[s] = slot_loading[s] || slot_keep[s];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n_q) begin
      slot_gate <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        for (int v = 0; v < 4; v++) begin
          slot_gate[s][v] <= valid_next[s] && tick_valid_next && gate_enable[v] && (slot_class[s] >= gate_class_min[v]);
        end
      end
    end
  end

  // compare, taken against the counter's next value
  // Slot data is stable for a cycle before the slot turns valid, so the registered
  // results always match the slot they are read with. The low 31 bits of t < end also
  // give the sign of t - end for the retire test.
  always_ff @(posedge clock) begin
    for (int s = 0; s < 2; s++) begin
      start_reached[s] <= tick_next >= slot_start[s];
      below_end_low[s] <= tick_next[30:0] < slot_end[s][30:0];
      end_msb_differs[s] <= tick_next[31] ^ slot_end[s][31];
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      before_end[s] = end_msb_differs[s] ? slot_end[s][31] : below_end_low[s];
      ended[s] = end_msb_differs[s] == below_end_low[s];
      active[s] = slot_wrap[s] ? (start_reached[s] || before_end[s]) : (start_reached[s] && before_end[s]);
    end
    for (int v = 0; v < 4; v++) begin
      gate_hit[v] = (active[0] && slot_gate[0][v]) || (active[1] && slot_gate[1][v]);
    end
  end

  assign window_active = active & slot_valid;
  assign window_class = slot_class;
  assign window_group = slot_group;

endmodule
