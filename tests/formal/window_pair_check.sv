module window_pair_check #(
  parameter bit CONNECTIVITY = 1'b0,
  parameter bit INVARIANT = 1'b1
) (
  input logic            clock,
  input logic            reset_n,
  input logic [31:0]     tick,
  input logic [31:0]     tick_plus_one,
  input logic [31:0]     sync_tick,
  input logic            sync_select_next,
  input logic            advance_select_next,
  input logic            tick_valid,
  input logic            tick_valid_next,
  input logic            entries_held,
  input logic [63:0]     taken_data,
  input logic [3:0]      gate_enable,
  input logic [3:0][3:0] gate_class_min
);

  logic            head_valid;
  logic            head_take;
  logic            taken_valid;
  logic [3:0]      gate_hit;
  logic [1:0]      window_active;
  logic [1:0][3:0] window_class;
  logic [1:0][3:0] window_group;

  // The counter inputs are free, so the compare tick may take any value in any cycle, as a sync at every
  // edge would give.
  window_tracker #(
    .CONNECTIVITY (CONNECTIVITY)
  ) tracker (
    .clock               (clock),
    .reset_n             (reset_n),
    .tick                (tick),
    .tick_plus_one       (tick_plus_one),
    .sync_tick           (sync_tick),
    .sync_select_next    (sync_select_next),
    .advance_select_next (advance_select_next),
    .tick_valid          (tick_valid),
    .tick_valid_next     (tick_valid_next),
    .head_valid          (head_valid),
    .head_take           (head_take),
    .taken_valid         (taken_valid),
    .taken_data          (taken_data),
    .gate_enable         (gate_enable),
    .gate_class_min      (gate_class_min),
    .gate_hit            (gate_hit),
    .window_active       (window_active),
    .window_class        (window_class),
    .window_group        (window_group)
  );

  // the timeline's head, which returns a taken entry one cycle after the take
  logic timeline_reset_n_q;

  always_ff @(posedge clock) begin
    timeline_reset_n_q <= reset_n;
    taken_valid <= timeline_reset_n_q && head_take && head_valid;
  end

  assign head_valid = timeline_reset_n_q && entries_held;

  // start in reset
  logic reset_done;

  initial reset_done = 1'b0;

  always_ff @(posedge clock) begin
    if (!tracker.reset_n_q)
      reset_done <= 1'b1;
  end

  always_comb begin
    if (!reset_done)
      assume (!reset_n);
  end

  // each slot's entry as the timeline gave it
  logic             other;
  logic [1:0][31:0] entry_start;
  logic [1:0][19:0] entry_duration;

  assign other = !tracker.take_slot;

  always_ff @(posedge clock) begin
    if (taken_valid) begin
      entry_start[tracker.take_slot] <= taken_data[31:0];
      entry_duration[tracker.take_slot] <= taken_data[51:32];
    end
  end

  // Two windows share a tick when either start lies inside the other window, modulo 2^32.
  function automatic logic disjoint(input logic [31:0] start_a, input logic [19:0] duration_a,
                                    input logic [31:0] start_b, input logic [19:0] duration_b);
    logic [31:0] a_after_b;
    logic [31:0] b_after_a;
    a_after_b = start_a - start_b;
    b_after_a = start_b - start_a;
    return (a_after_b >= {12'd0, duration_b}) && (b_after_a >= {12'd0, duration_a});
  endfunction

  // The schedule rule: entries of one timeline do not overlap, taking each window as start to start +
  // duration. Only the window that the tracker still holds in its other slot is checked against.
  always_comb begin
    if (taken_valid && tracker.slot_valid[other] && !tracker.slot_ended[other])
      assume (disjoint(taken_data[31:0], taken_data[51:32], entry_start[other], entry_duration[other]));
  end

  // the claim
  always_comb begin
    if (reset_done)
      window_active_port: assert (window_active != 2'b11);
  end

  // the induction's invariant
  // Each valid slot holds its entry with the exclusive end, and its compare results belong to one tick.
  logic [31:0] compare_tick;

  always_ff @(posedge clock) compare_tick <= tracker.tick_next;

  logic [1:0][32:0] entry_end;
  logic             loading;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      entry_end[s] = {1'b0, entry_start[s]} + {13'd0, entry_duration[s]};
    end
    loading = tracker.capture_valid || tracker.sum_valid || tracker.end_valid;
  end

  always_comb begin
    if (INVARIANT && reset_done) begin
      for (int s = 0; s < 2; s++) begin
        if (tracker.slot_valid[s]) begin
          assert (tracker.slot_start[s] == entry_start[s]);
          assert ({tracker.slot_wrap[s], tracker.slot_end[s]} == entry_end[s]);
          assert (tracker.start_reached[s] == (compare_tick >= tracker.slot_start[s]));
          assert (tracker.below_end_low[s] == (compare_tick[30:0] < tracker.slot_end[s][30:0]));
          assert (tracker.end_msb_differs[s] == (compare_tick[31] ^ tracker.slot_end[s][31]));
        end
      end
      if (tracker.slot_valid == 2'b11)
        assert (disjoint(entry_start[0], entry_duration[0], entry_start[1], entry_duration[1]));
      if (tracker.take_busy)
        assert (!tracker.slot_valid[tracker.take_slot]);
      if (loading) begin
        assert (tracker.take_busy);
        assert (tracker.slot_start[tracker.take_slot] == entry_start[tracker.take_slot]);
        if (tracker.slot_valid[other])
          assert (disjoint(entry_start[0], entry_duration[0], entry_start[1], entry_duration[1]));
      end
      if (tracker.capture_valid)
        assert (tracker.capture_duration == entry_duration[tracker.take_slot]);
      if (tracker.sum_valid)
        assert ({tracker.sum_carry, tracker.sum_tick} == entry_end[tracker.take_slot]);
      if (tracker.end_valid)
        assert ({tracker.slot_wrap[tracker.take_slot], tracker.slot_end[tracker.take_slot]} == entry_end[tracker.take_slot]);
    end
  end

endmodule
