module empty_flag_miter #(
  parameter bit CONNECTIVITY = 1'b1,
  parameter logic [1:0] LANDS = 2'b00,
  parameter bit HOLD = 1'b1,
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
  input logic [63:0]     taken_data,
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
    .taken_data          (taken_data),
    .gate_enable         (gate_enable),
    .gate_class_min      (gate_class_min),
    .gate_hit            (original_gate_hit),
    .window_active       (original_window_active),
    .window_class        (original_window_class),
    .window_group        (original_window_group)
  );

  // LANDS is slot_land as the flag's load sees it, each bit stuck at 0 where it is 0, and without HOLD a
  // landing writes 0 to the flag there
  window_tracker_mutant #(
    .CONNECTIVITY (CONNECTIVITY),
    .LANDS        (LANDS),
    .HOLD         (HOLD)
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
    .taken_data          (taken_data),
    .gate_enable         (gate_enable),
    .gate_class_min      (gate_class_min),
    .gate_hit            (mutant_gate_hit),
    .window_active       (mutant_window_active),
    .window_class        (mutant_window_class),
    .window_group        (mutant_window_group)
  );

  // every register of the two copies but the empty flags
  `define ALIKE(name) (original.name == mutant.name)

  logic state_alike;

  assign state_alike = `ALIKE(inclusive_q) && `ALIKE(reset_n_q) && `ALIKE(sync_select) && `ALIKE(advance_select)
    && `ALIKE(head_take) && `ALIKE(held) && `ALIKE(drop_mode)
    && `ALIKE(capture_valid) && `ALIKE(capture_start) && `ALIKE(capture_duration) && `ALIKE(capture_class)
    && `ALIKE(capture_group)
    && `ALIKE(sum_valid) && `ALIKE(sum_empty) && `ALIKE(sum_start) && `ALIKE(sum_low) && `ALIKE(sum_low_carry)
    && `ALIKE(sum_duration_high) && `ALIKE(sum_class) && `ALIKE(sum_group)
    && `ALIKE(slot_valid) && `ALIKE(slot_loading) && `ALIKE(slot_first) && `ALIKE(slot_ended)
    && `ALIKE(slot_start) && `ALIKE(slot_end) && `ALIKE(slot_wrap) && `ALIKE(slot_class)
    && `ALIKE(slot_group) && `ALIKE(slot_gate)
    && `ALIKE(start_reached) && `ALIKE(below_end_low) && `ALIKE(end_msb_differs);

  `undef ALIKE

  // No entry of duration 0 is empty once the carry register holds the inclusive end, and no entry is in the
  // capture stage before it does. The sum stage and every flag then stay 0, the mutant's because it starts at 0.
  logic flags_clear;

  assign flags_clear = (original.inclusive_q || !original.capture_valid) && !original.sum_empty
    && (original.slot_empty == 2'b00) && (mutant.slot_empty == 2'b00);

  // start alike, with the flags at 0 as in a start of zeros
  logic first;

  initial first = 1'b1;

  always_ff @(posedge clock) first <= 1'b0;

  always_comb begin
    if (first) begin
      assume (state_alike && flags_clear);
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

  always_comb begin
    if (INVARIANT) begin
      assert (state_alike && flags_clear);
    end
  end

endmodule
