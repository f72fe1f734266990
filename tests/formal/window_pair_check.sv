module window_pair_check #(
  parameter bit CONNECTIVITY = 1'b0,
  parameter bit INCLUSIVE = 1'b0,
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

  localparam int PLACES = 4;
  localparam int CAPTURE = 0;
  localparam int SUM = 1;
  localparam int SLOT = 2;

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

  // the tracker's own state, the only names read inside it
  // An entry passes the capture stage and the sum stage into a slot, and each of these places holds one
  // window. A place loads at the edge after its load bit, the capture stage with every arriving entry. A
  // stage holds its entry while valid, and a slot from its load until it is free. A place is live while its
  // window is on its way or still compared. The timeline's head shares the tracker's registered reset, because two
  // copies would start apart in the induction.
  logic                    reset_n_q;
  logic [PLACES-1:0]       load;
  logic [PLACES-1:0]       held;
  logic [PLACES-1:0]       live;
  logic [PLACES-1:0][31:0] held_start;
  logic [PLACES-1:0][32:0] held_end;

  assign reset_n_q = tracker.reset_n_q;
  assign load = {tracker.slot_land, tracker.capture_move, taken_valid};
  assign held = {tracker.slot_loading | tracker.slot_valid, tracker.sum_valid, tracker.capture_valid};
  assign live = {tracker.slot_loading | (tracker.slot_valid & ~tracker.slot_ended), tracker.sum_valid,
                 tracker.capture_valid};
  assign held_start = {tracker.slot_start, tracker.sum_start, tracker.capture_start};

  always_comb begin
    held_end[CAPTURE] = {1'b0, tracker.capture_start} + {13'd0, tracker.capture_duration} + {32'd0, INCLUSIVE};
    held_end[SUM] = {tracker.end_carry, tracker.end_high, tracker.sum_low};
    for (int s = 0; s < 2; s++) begin
      held_end[SLOT + s] = {tracker.slot_wrap[s], tracker.slot_end[s]};
    end
  end

  // the timeline's head, which returns a taken entry one cycle after the take
  always_ff @(posedge clock) begin
    taken_valid <= reset_n_q && head_take && head_valid;
  end

  assign head_valid = reset_n_q && entries_held;

  // start in reset
  logic reset_done;

  initial reset_done = 1'b0;

  always_ff @(posedge clock) begin
    if (!reset_n_q)
      reset_done <= 1'b1;
  end

  always_comb begin
    if (!reset_done)
      assume (!reset_n);
  end

  // each place's entry as the timeline gave it
  logic [PLACES-1:0][31:0] entry_start;
  logic [PLACES-1:0][19:0] entry_duration;
  logic [PLACES-1:0][32:0] entry_end;

  always_ff @(posedge clock) begin
    if (load[CAPTURE]) begin
      entry_start[CAPTURE] <= taken_data[31:0];
      entry_duration[CAPTURE] <= taken_data[51:32];
    end
    if (load[SUM]) begin
      entry_start[SUM] <= entry_start[CAPTURE];
      entry_duration[SUM] <= entry_duration[CAPTURE];
    end
    for (int s = 0; s < 2; s++) begin
      if (load[SLOT + s]) begin
        entry_start[SLOT + s] <= entry_start[SUM];
        entry_duration[SLOT + s] <= entry_duration[SUM];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PLACES; p++) begin
      entry_end[p] = {1'b0, entry_start[p]} + {13'd0, entry_duration[p]} + {32'd0, INCLUSIVE};
    end
  end

  // Two windows share a tick when either start lies inside the other window, modulo 2^32. A window with the
  // inclusive end (A0's connectivity timelines) also covers start + duration.
  function automatic logic disjoint(input logic [31:0] start_a, input logic [19:0] duration_a,
                                    input logic [31:0] start_b, input logic [19:0] duration_b);
    logic [31:0] a_after_b;
    logic [31:0] b_after_a;
    logic [31:0] length_a;
    logic [31:0] length_b;
    a_after_b = start_a - start_b;
    b_after_a = start_b - start_a;
    length_a = {12'd0, duration_a} + {31'd0, INCLUSIVE};
    length_b = {12'd0, duration_b} + {31'd0, INCLUSIVE};
    return (a_after_b >= length_b) && (b_after_a >= length_a);
  endfunction

  // The schedule rule: entries of one timeline do not overlap, taking each window as start to start +
  // duration, with that tick too where the end is inclusive. An arriving entry is checked only against the
  // live places.
  always_comb begin
    for (int p = 0; p < PLACES; p++) begin
      if (taken_valid && live[p])
        assume (disjoint(taken_data[31:0], taken_data[51:32], entry_start[p], entry_duration[p]));
    end
  end

  // the claim
  always_comb begin
    if (reset_done)
      window_active_port: assert (window_active != 2'b11);
  end

  // the induction's invariant
  // Each place holds its entry's window with the tracker's end, and the windows held are apart. The
  // registered compares are left to the induction's depth.
  always_comb begin
    if (INVARIANT && reset_done) begin
      for (int p = 0; p < PLACES; p++) begin
        if (held[p]) begin
          assert (held_start[p] == entry_start[p]);
          assert (held_end[p] == entry_end[p]);
        end
        for (int q = p + 1; q < PLACES; q++) begin
          if (held[p] && held[q])
            assert (disjoint(entry_start[p], entry_duration[p], entry_start[q], entry_duration[q]));
        end
      end
    end
  end

endmodule
