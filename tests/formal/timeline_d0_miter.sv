module timeline_d0_miter #(
  parameter bit INVARIANT = 1'b1,
  parameter bit TWO_PORT = 1'b1
) (
  input logic        clock,
  input logic        reset_n,
  input logic        scan_enable,
  input logic        entry_valid,
  input logic [63:0] entry_data,
  input logic        head_take,
  input logic        follow
);

  logic        entry_ready;
  logic        head_valid;
  logic        taken_valid;
  logic [63:0] taken_data;
  logic [7:0]  level;
  logic        full;

  timeline unit (
    .clock       (clock),
    .reset_n     (reset_n),
    .scan_enable (scan_enable),
    .entry_valid (entry_valid),
    .entry_ready (entry_ready),
    .entry_data  (entry_data),
    .head_valid  (head_valid),
    .head_take   (head_take),
    .taken_valid (taken_valid),
    .taken_data  (taken_data),
    .level       (level),
    .full        (full)
  );

  // reference queue
  logic       reference_reset_n;
  logic [7:0] reference_level;
  logic       reference_taken_valid;
  logic       reference_full;
  logic       reference_head_valid;
  logic       reference_take;
  logic       reference_ready;
  logic       reference_write;

  always_ff @(posedge clock) reference_reset_n <= reset_n;

  // the one-port timeline refuses an entry in a take's cycle
  assign reference_full = reference_level == 8'd128;
  assign reference_head_valid = reference_reset_n && (reference_level != 8'd0);
  assign reference_take = head_take && reference_head_valid;
  assign reference_ready = reference_reset_n && !reference_full && (TWO_PORT || !reference_take);
  assign reference_write = entry_valid && reference_ready;

  always_ff @(posedge clock) begin
    if (!reference_reset_n) begin
      reference_level <= '0;
      reference_taken_valid <= 1'b0;
    end else begin
      reference_level <= reference_level + 8'(reference_write) - 8'(reference_take);
      reference_taken_valid <= reference_take;
    end
  end

  // One entry, which the solver chooses with follow, is followed from its write to its take. The entries ahead
  // of it are counted down by the takes, so it must come out at exactly its place in the order.
  logic        following;
  logic [6:0]  ahead;
  logic [63:0] followed_data;
  logic        followed_out;

  always_ff @(posedge clock) begin
    followed_out <= 1'b0;
    if (!reference_reset_n) begin
      following <= 1'b0;
    end else if (following) begin
      if (reference_take) begin
        if (ahead == 7'd0) begin
          following <= 1'b0;
          followed_out <= 1'b1;
        end else begin
          ahead <= ahead - 7'd1;
        end
      end
    end else if (reference_write && follow) begin
      following <= 1'b1;
      ahead <= 7'(reference_level - 8'(reference_take));
      followed_data <= entry_data;
    end
  end

  // a write and a take together
  logic       port_write;
  logic       port_take;
  logic       both_previous;
  logic [7:0] level_previous;

  assign port_write = entry_valid && entry_ready;
  assign port_take = head_take && head_valid;

  always_ff @(posedge clock) begin
    both_previous <= port_write && port_take;
    level_previous <= level;
  end

  // start in reset, with the unit's level and taken_valid those of the reference
  logic first;
  logic reset_done;

  initial first = 1'b1;
  initial reset_done = 1'b0;

  always_ff @(posedge clock) begin
    first <= 1'b0;
    if (!unit.reset_n_q)
      reset_done <= 1'b1;
  end

  always_comb begin
    if (first) begin
      assume (!unit.reset_n_q);
      assume (!reference_reset_n);
      assume (reference_level <= 8'd128);
      assume (unit.level == reference_level);
      assume (unit.taken_valid == reference_taken_valid);
      assume (!following);
      assume (!followed_out);
      assume (!both_previous);
    end
    if (!reset_done)
      assume (!reset_n);
  end

  // the ports
  always_comb begin
    entry_ready_port: assert (entry_ready == reference_ready);
    head_valid_port: assert (head_valid == reference_head_valid);
    taken_valid_port: assert (taken_valid == reference_taken_valid);
    level_port: assert (level == reference_level);
    full_port: assert (full == reference_full);
    if (both_previous)
      level_kept_port: assert (level == level_previous);
    if (followed_out)
      taken_data_port: assert (taken_data == followed_data);
  end

  // the followed word in the memory
  logic [6:0]  followed_address;
  logic [63:0] followed_word;

  assign followed_address = unit.read_pointer + ahead;

  if (TWO_PORT) begin : register_file
    logic       last_write;
    logic [6:0] last_write_address;
    logic       last_head_valid;
    logic       last_take;

    assign followed_word = unit.u_store.memory.memory[followed_address];

    always_ff @(posedge clock) begin
      last_write <= unit.u_store.memory.wen_in;
      last_write_address <= unit.u_store.memory.waddr_in;
      last_head_valid <= head_valid;
      last_take <= port_take;
    end

    // The second check holds for takes as the tracker issues them, one cycle after head_valid and never in
    // two cycles running. A free head_take may read a word on the edge after its write.
    always_comb begin
      word_meet: assert (!(unit.u_store.memory.ren_in && unit.u_store.memory.wen_in
                           && (unit.u_store.memory.raddr_in == unit.u_store.memory.waddr_in)));
      if (last_head_valid && !last_take)
        word_after_write: assert (!(unit.u_store.memory.ren_in && last_write
                                    && (unit.u_store.memory.raddr_in == last_write_address)));
    end
  end else begin : sram
    assign followed_word = unit.u_store.memory.words[followed_address];
  end

  // the induction's invariant: the unit's pointers agree with its level, and the followed word is in place
  always_comb begin
    if (INVARIANT) begin
      assert (unit.reset_n_q == reference_reset_n);
      assert (!following || reset_done);
      if (reset_done) begin
        assert (unit.level <= 8'd128);
        assert (unit.write_pointer == unit.read_pointer + unit.level[6:0]);
        if (following) begin
          assert ({1'b0, ahead} < unit.level);
          assert (followed_word == followed_data);
        end
      end
    end
  end

endmodule
