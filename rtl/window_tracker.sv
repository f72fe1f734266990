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

  // slots
  logic [1:0]       slot_valid;
  logic [1:0]       slot_reserved;
  logic [1:0]       slot_ended;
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
  // The reserved slot is empty from the take on, so its start, class and group are
  // written as soon as the entry arrives and its end two stages later.
  logic        take_busy;
  logic        take_slot;
  logic        capture_valid;
  logic [19:0] capture_duration;
  logic        sum_valid;
  logic [31:0] sum_tick;
  logic        sum_carry;
  logic        end_valid;
  logic [31:0] end_tick;
  logic        end_carry;

  logic [1:0] slot_free;
  logic [1:0] slot_load;
  logic [1:0] slot_keep;
  logic       take_start;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_free[s] = (!slot_valid[s] || slot_ended[s]) && !slot_reserved[s];
      slot_load[s] = end_valid && (take_slot == s[0]);
      slot_keep[s] = slot_valid[s] && !slot_ended[s];
    end
    take_start = !head_take && !take_busy && head_valid && (slot_free != 2'b00);
  end

  // take from the timeline
  always_ff @(posedge clock) begin
    if (!reset_n_q) begin
      head_take <= 1'b0;
      take_busy <= 1'b0;
    end else if (take_start) begin
      head_take <= 1'b1;
      take_busy <= 1'b1;
    end else begin
      head_take <= 1'b0;
      if (end_valid) begin
        take_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (take_start) begin
      take_slot <= !slot_free[0];
    end
  end

  // end and wrap in stages apart from the compare
  always_ff @(posedge clock) begin
    if (!reset_n_q) begin
      capture_valid <= 1'b0;
      sum_valid <= 1'b0;
      end_valid <= 1'b0;
    end else begin
      capture_valid <= taken_valid;
      sum_valid <= capture_valid;
      end_valid <= sum_valid;
    end
  end

  // The window wraps when start + duration (+ carry_in) passes 2^32, which is end < start.
  // Taking it from the carries keeps it in step with the carry_in wiring.
  always_ff @(posedge clock) begin
    capture_duration <= taken_data[51:32];
    {sum_carry, sum_tick} <= {1'b0, slot_start[take_slot]} + {13'd0, capture_duration};
  end

  assign {end_carry, end_tick} = {1'b0, sum_tick} + {32'd0, carry_in};

  always_ff @(posedge clock) begin
    for (int s = 0; s < 2; s++) begin
      if (taken_valid && (take_slot == s[0])) begin
        slot_start[s] <= taken_data[31:0];
        slot_class[s] <= taken_data[55:52];
        slot_group[s] <= taken_data[59:56];
      end
      if (sum_valid && (take_slot == s[0])) begin
        slot_end[s] <= end_tick;
        slot_wrap[s] <= sum_carry || end_carry;
      end
    end
  end

  // slot control
  always_ff @(posedge clock) begin
    if (!reset_n_q) begin
      slot_valid <= 2'b00;
      slot_reserved <= 2'b00;
      slot_ended <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        slot_valid[s] <= slot_load[s] || slot_keep[s];
        slot_ended[s] <= tick_valid && slot_keep[s] && ended[s];
        if (slot_load[s]) begin
          slot_reserved[s] <= 1'b0;
        end else if (take_start && (s[0] == !slot_free[0])) begin
          slot_reserved[s] <= 1'b1;
        end
      end
    end
  end

  // gate qualifiers per victim
  logic [1:0] valid_next;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      valid_next[s] = slot_load[s] || slot_keep[s];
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
