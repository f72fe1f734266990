module tracker_miter #(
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
  input logic            head_valid,
  input logic            taken_valid,
  input logic [63:0]     original_taken_data,
  input logic [63:0]     mutant_taken_data,
  input logic [3:0]      gate_enable,
  input logic [3:0][3:0] gate_class_min
);

  logic            original_head_take;
  logic [3:0]      original_gate_hit;
  logic [1:0]      original_window_active;
  logic [1:0][3:0] original_window_class;
  logic [1:0][3:0] original_window_group;
  logic            mutant_head_take;
  logic [3:0]      mutant_gate_hit;
  logic [1:0]      mutant_window_active;
  logic [1:0][3:0] mutant_window_class;
  logic [1:0][3:0] mutant_window_group;

  // one tracker behind each timeline of the timeline proof
  window_tracker #(
    .CONNECTIVITY (CONNECTIVITY)
  ) original (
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
    .head_take           (original_head_take),
    .taken_valid         (taken_valid),
    .taken_data          (original_taken_data),
    .gate_enable         (gate_enable),
    .gate_class_min      (gate_class_min),
    .gate_hit            (original_gate_hit),
    .window_active       (original_window_active),
    .window_class        (original_window_class),
    .window_group        (original_window_group)
  );

  window_tracker #(
    .CONNECTIVITY (CONNECTIVITY)
  ) mutant (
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
    .head_take           (mutant_head_take),
    .taken_valid         (taken_valid),
    .taken_data          (mutant_taken_data),
    .gate_enable         (gate_enable),
    .gate_class_min      (gate_class_min),
    .gate_hit            (mutant_gate_hit),
    .window_active       (mutant_window_active),
    .window_class        (mutant_window_class),
    .window_group        (mutant_window_group)
  );

  // the two timelines agree on a taken entry and nowhere else
  always_comb begin
    if (taken_valid)
      assume (original_taken_data == mutant_taken_data);
  end

  // start alike
  logic first;

  initial first = 1'b1;

  always_ff @(posedge clock) first <= 1'b0;

  always_comb begin
    if (first) begin
      assume (original.reset_n_q == mutant.reset_n_q);
      assume (original.sync_select == mutant.sync_select);
      assume (original.advance_select == mutant.advance_select);
      assume (original.slot_valid == mutant.slot_valid);
      assume (original.slot_reserved == mutant.slot_reserved);
      assume (original.slot_ended == mutant.slot_ended);
      assume (original.slot_start == mutant.slot_start);
      assume (original.slot_end == mutant.slot_end);
      assume (original.slot_wrap == mutant.slot_wrap);
      assume (original.slot_class == mutant.slot_class);
      assume (original.slot_group == mutant.slot_group);
      assume (original.slot_gate == mutant.slot_gate);
      assume (original.start_reached == mutant.start_reached);
      assume (original.below_end_low == mutant.below_end_low);
      assume (original.end_msb_differs == mutant.end_msb_differs);
      assume (original.head_take == mutant.head_take);
      assume (original.take_busy == mutant.take_busy);
      assume (original.take_slot == mutant.take_slot);
      assume (original.capture_valid == mutant.capture_valid);
      assume (original.capture_duration == mutant.capture_duration);
      assume (original.sum_valid == mutant.sum_valid);
      assume (original.sum_tick == mutant.sum_tick);
      assume (original.sum_carry == mutant.sum_carry);
      assume (original.end_valid == mutant.end_valid);
    end
  end

  // the ports
  always_comb begin
    head_take_port: assert (original_head_take == mutant_head_take);
    gate_hit_port: assert (original_gate_hit == mutant_gate_hit);
    window_active_port: assert (original_window_active == mutant_window_active);
    window_class_port: assert (original_window_class == mutant_window_class);
    window_group_port: assert (original_window_group == mutant_window_group);
  end

  // the induction's invariant: the end pipeline may differ only where its valid bit is low
  always_comb begin
    if (INVARIANT) begin
      assert (original.reset_n_q == mutant.reset_n_q);
      assert (original.sync_select == mutant.sync_select);
      assert (original.advance_select == mutant.advance_select);
      assert (original.slot_valid == mutant.slot_valid);
      assert (original.slot_reserved == mutant.slot_reserved);
      assert (original.slot_ended == mutant.slot_ended);
      assert (original.slot_start == mutant.slot_start);
      assert (original.slot_end == mutant.slot_end);
      assert (original.slot_wrap == mutant.slot_wrap);
      assert (original.slot_class == mutant.slot_class);
      assert (original.slot_group == mutant.slot_group);
      assert (original.slot_gate == mutant.slot_gate);
      assert (original.start_reached == mutant.start_reached);
      assert (original.below_end_low == mutant.below_end_low);
      assert (original.end_msb_differs == mutant.end_msb_differs);
      assert (original.take_busy == mutant.take_busy);
      assert (original.take_slot == mutant.take_slot);
      assert (original.capture_valid == mutant.capture_valid);
      assert (original.sum_valid == mutant.sum_valid);
      assert (original.end_valid == mutant.end_valid);
      if (original.capture_valid)
        assert (original.capture_duration == mutant.capture_duration);
      if (original.sum_valid) begin
        assert (original.sum_tick == mutant.sum_tick);
        assert (original.sum_carry == mutant.sum_carry);
      end
    end
  end

endmodule
