module timeline_miter #(
  parameter bit INVARIANT = 1'b1
) (
  input logic        clock,
  input logic        reset_n,
  input logic        scan_enable,
  input logic        entry_valid,
  input logic [63:0] entry_data,
  input logic        head_take
);

  logic        original_entry_ready;
  logic        original_head_valid;
  logic        original_taken_valid;
  logic [63:0] original_taken_data;
  logic [7:0]  original_level;
  logic        original_full;
  logic        mutant_entry_ready;
  logic        mutant_head_valid;
  logic        mutant_taken_valid;
  logic [63:0] mutant_taken_data;
  logic [7:0]  mutant_level;
  logic        mutant_full;

  timeline original (
    .clock       (clock),
    .reset_n     (reset_n),
    .scan_enable (scan_enable),
    .entry_valid (entry_valid),
    .entry_ready (original_entry_ready),
    .entry_data  (entry_data),
    .head_valid  (original_head_valid),
    .head_take   (head_take),
    .taken_valid (original_taken_valid),
    .taken_data  (original_taken_data),
    .level       (original_level),
    .full        (original_full)
  );

  timeline_mutant mutant (
    .clock       (clock),
    .reset_n     (reset_n),
    .scan_enable (scan_enable),
    .entry_valid (entry_valid),
    .entry_ready (mutant_entry_ready),
    .entry_data  (entry_data),
    .head_valid  (mutant_head_valid),
    .head_take   (head_take),
    .taken_valid (mutant_taken_valid),
    .taken_data  (mutant_taken_data),
    .level       (mutant_level),
    .full        (mutant_full)
  );

  // start alike and in reset, so that no word is read before the queue is emptied
  logic first;
  logic reset_done;

  initial first = 1'b1;
  initial reset_done = 1'b0;

  always_ff @(posedge clock) begin
    first <= 1'b0;
    if (!original.reset_n_q)
      reset_done <= 1'b1;
  end

  always_comb begin
    if (first) begin
      assume (!original.reset_n_q);
      assume (!mutant.reset_n_q);
      assume (original.write_pointer == mutant.write_pointer);
      assume (original.read_pointer == mutant.read_pointer);
      assume (original.level == mutant.level);
      assume (original.taken_valid == mutant.taken_valid);
      assume (original.u_store.memory.rd_out == mutant.u_store.memory.rd_out);
    end
    if (!reset_done)
      assume (!reset_n);
  end

  // Every word is checked at one address, watch, which the solver may choose and which never changes. A proof
  // for any watch covers them all.
  logic [6:0] watch;
  logic [6:0] taken_address;
  logic [6:0] offset;
  logic       held;

  always_ff @(posedge clock) begin
    watch <= watch;
    if (original.take)
      taken_address <= original.read_pointer;
  end

  assign offset = watch - original.read_pointer;
  assign held = {1'b0, offset} < original.level;

  // The ports. taken_data may differ while taken_valid is low, because a write reads out the old word of a free
  // slot, which a take has overwritten in the mutant. The tracker's proof covers that case.
  always_comb begin
    entry_ready_port: assert (original_entry_ready == mutant_entry_ready);
    head_valid_port: assert (original_head_valid == mutant_head_valid);
    taken_valid_port: assert (original_taken_valid == mutant_taken_valid);
    level_port: assert (original_level == mutant_level);
    full_port: assert (original_full == mutant_full);
    if (original_taken_valid && taken_address == watch)
      taken_data_port: assert (original_taken_data == mutant_taken_data);
  end

  // the induction's invariant: equal registers, a consistent queue and equal words wherever the queue holds one
  always_comb begin
    if (INVARIANT) begin
      assert (original.reset_n_q == mutant.reset_n_q);
      assert (original.write_pointer == mutant.write_pointer);
      assert (original.read_pointer == mutant.read_pointer);
      assert (original.level == mutant.level);
      assert (original.taken_valid == mutant.taken_valid);
      if (reset_done) begin
        assert (original.level <= 8'd128);
        assert (original.write_pointer == original.read_pointer + original.level[6:0]);
        if (held)
          assert (original.u_store.memory.words[watch] == mutant.u_store.memory.words[watch]);
      end
    end
  end

endmodule
