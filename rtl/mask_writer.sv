module mask_writer #(
  parameter int VICTIM = 0
) (
  input  logic            clock,
  input  logic            reset_n,

  input  logic            register_write,
  input  logic            register_read,
  input  logic [11:2]     register_address,
  input  logic [31:0]     register_write_data,
  output logic [31:0]     register_read_data,

  input  logic            mark_valid,
  input  logic [2:0]      mark_timeline,
  input  logic [1:0]      mark_active,
  input  logic [1:0][3:0] mark_class,
  input  logic [1:0][3:0] mark_group,
  input  logic            step_valid,
  input  logic            step_write,
  input  logic [8:0]      step_symbol,
  input  logic            skip_all,
  input  logic [8:0]      skip_end,
  output logic            writer_idle,

  output logic            flag_valid,
  output logic            flag_all,
  output logic [8:0]      flag_first,
  output logic [8:0]      flag_end,

  output logic            word_valid,
  input  logic            word_ready,
  output logic [8:0]      word_symbol,
  output logic [63:0]     word_mask,
  output logic [31:0]     word_scale
);

  localparam logic [11:2] BASE = 10'h080 + 10'h040 * VICTIM[9:0];
  localparam logic [11:2] CONFIG_ADDRESS = BASE + 10'h004;
  localparam logic [11:2] SCALE_ADDRESS = BASE + 10'h008;
  localparam logic [11:2] RANGE_ADDRESS = BASE + 10'h010;

  logic reset_n_q;

  always_ff @(posedge clock) begin
    reset_n_q <= reset_n;
  end

  // mark registers
  logic [7:0]       mark_enable;
  logic [3:0]       erase_min;
  logic [15:0][7:0] derate_scale;
  logic [15:0][4:0] range_first;
  logic [15:0][4:0] range_last;

  logic scale_write;
  logic range_write;
  logic scale_read;
  logic range_read;

  always_comb begin
    scale_write = register_write && (register_address[11:4] == SCALE_ADDRESS[11:4]);
    range_write = register_write && (register_address[11:5] == RANGE_ADDRESS[11:5]);
    scale_read = register_address[11:4] == SCALE_ADDRESS[11:4];
    range_read = register_address[11:5] == RANGE_ADDRESS[11:5];
  end

  always_ff @(posedge clock) begin
    if (!reset_n_q) begin
      mark_enable <= '0;
      erase_min <= '0;
      derate_scale <= {16{8'h40}};
      range_first <= '0;
      range_last <= {16{5'd31}};
    end else begin
      if (register_write && (register_address == CONFIG_ADDRESS)) begin
        mark_enable <= register_write_data[7:0];
        erase_min <= register_write_data[11:8];
      end
      if (scale_write) begin
        for (int b = 0; b < 4; b++) begin
          derate_scale[{register_address[3:2], b[1:0]}] <= register_write_data[8*b +: 8];
        end
      end
      if (range_write) begin
        range_first[{register_address[4:2], 1'b0}] <= register_write_data[4:0];
        range_last[{register_address[4:2], 1'b0}] <= register_write_data[12:8];
        range_first[{register_address[4:2], 1'b1}] <= register_write_data[20:16];
        range_last[{register_address[4:2], 1'b1}] <= register_write_data[28:24];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n_q || !register_read) begin
      register_read_data <= '0;
    end else if (register_address == CONFIG_ADDRESS) begin
      register_read_data <= {20'd0, erase_min, mark_enable};
    end else if (scale_read) begin
      register_read_data <= derate_scale[{register_address[3:2], 2'd3} -: 4];
    end else if (range_read) begin
      register_read_data <= {3'd0, range_last[{register_address[4:2], 1'b1}], 3'd0, range_first[{register_address[4:2], 1'b1}],
                             3'd0, range_last[{register_address[4:2], 1'b0}], 3'd0, range_first[{register_address[4:2], 1'b0}]};
    end else begin
      register_read_data <= '0;
    end
  end

  // stage 1: window attributes for this victim
  logic [1:0]      hit;
  logic [1:0]      hit_erase;
  logic [1:0][4:0] hit_first;
  logic [1:0][4:0] hit_last;
  logic [1:0][7:0] hit_scale;
  logic            first_step;
  logic            first_write;
  logic [8:0]      first_symbol;

  always_ff @(posedge clock) begin
    if (!reset_n_q) begin
      hit <= '0;
      first_step <= 1'b0;
      first_write <= 1'b0;
    end else begin
      for (int j = 0; j < 2; j++) begin
        hit[j] <= mark_valid && mark_active[j] && mark_enable[mark_timeline];
      end
      first_step <= step_valid;
      first_write <= step_valid && step_write;
    end
  end

  always_ff @(posedge clock) begin
    for (int j = 0; j < 2; j++) begin
      hit_erase[j] <= mark_class[j] >= erase_min;
      hit_first[j] <= range_first[mark_group[j]];
      hit_last[j] <= range_last[mark_group[j]];
      hit_scale[j] <= derate_scale[mark_class[j]];
    end
    first_symbol <= step_symbol;
  end

  // stage 2: decode and accumulate over the symbol
  logic [31:0]      erase_symbol;
  logic [31:0]      derate_symbol;
  logic [3:0]       touched_symbol;
  logic [3:0][7:0]  scale_symbol;

  logic [1:0][31:0] in_range;
  logic [1:0][3:0]  touch;
  logic [31:0]      erase_next;
  logic [31:0]      derate_next;
  logic [3:0]       touch_next;
  logic [3:0][7:0]  scale_next;
  logic [3:0]       scale_lower;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int s = 0; s < 32; s++) begin
        in_range[j][s] = (hit_first[j] <= s[4:0]) && (hit_last[j] >= s[4:0]);
      end
      for (int q = 0; q < 4; q++) begin
        touch[j][q] = hit[j] && !hit_erase[j] && (hit_first[j] <= hit_last[j]) && (hit_first[j] <= {q[1:0], 3'd7}) && (hit_last[j] >= {q[1:0], 3'd0});
      end
    end
    for (int s = 0; s < 32; s++) begin
      erase_next[s] = (hit[0] && hit_erase[0] && in_range[0][s]) || (hit[1] && hit_erase[1] && in_range[1][s]);
      derate_next[s] = (hit[0] && !hit_erase[0] && in_range[0][s]) || (hit[1] && !hit_erase[1] && in_range[1][s]);
    end
    for (int q = 0; q < 4; q++) begin
      touch_next[q] = touch[0][q] || touch[1][q];
      if (touch[0][q] && touch[1][q]) begin
        scale_next[q] = (hit_scale[1] < hit_scale[0]) ? hit_scale[1] : hit_scale[0];
      end else if (touch[1][q]) begin
        scale_next[q] = hit_scale[1];
      end else begin
        scale_next[q] = hit_scale[0];
      end
      scale_lower[q] = scale_next[q] < scale_symbol[q];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n_q) begin
      erase_symbol <= '0;
      derate_symbol <= '0;
      touched_symbol <= '0;
    end else if (first_step) begin
      erase_symbol <= erase_next;
      derate_symbol <= derate_next;
      touched_symbol <= touch_next;
    end else begin
      erase_symbol <= erase_symbol | erase_next;
      derate_symbol <= derate_symbol | derate_next;
      touched_symbol <= touched_symbol | touch_next;
    end
  end

  always_ff @(posedge clock) begin
    for (int q = 0; q < 4; q++) begin
      if (first_step || !touched_symbol[q] || (touch_next[q] && scale_lower[q])) begin
        scale_symbol[q] <= scale_next[q];
      end
    end
  end

  // word to the mask store
  logic [63:0] mask_final;
  logic [31:0] scale_final;

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      if (erase_symbol[s]) begin
        mask_final[2*s +: 2] = idc_pkg::CODE_ERASE;
      end else if (derate_symbol[s]) begin
        mask_final[2*s +: 2] = idc_pkg::CODE_DERATE;
      end else begin
        mask_final[2*s +: 2] = idc_pkg::CODE_KEEP;
      end
    end
    for (int q = 0; q < 4; q++) begin
      scale_final[8*q +: 8] = touched_symbol[q] ? scale_symbol[q] : idc_pkg::SCALE_UNITY;
    end
  end

  // symbols stepped over
  // They are not written: the store flags their addresses, which then read as keep until a
  // word is written there. A word still held for the store at a flagged address is dropped.
  logic       skip;
  logic       skip_covers;
  logic [8:0] skip_offset;
  logic [8:0] skip_length;

  // The range from step_symbol up to the one before skip_end; equal ends mean all 512.
  always_comb begin
    skip = !step_valid && step_write;
    skip_offset = word_symbol - step_symbol;
    skip_length = skip_end - step_symbol;
    skip_covers = skip_all || (skip_length == 9'd0) || (skip_offset < skip_length);
  end

  always_ff @(posedge clock) begin
    if (!reset_n_q) begin
      flag_valid <= 1'b0;
      flag_all <= 1'b0;
    end else begin
      flag_valid <= skip;
      flag_all <= skip && skip_all;
    end
  end

  always_ff @(posedge clock) begin
    if (skip) begin
      flag_first <= step_symbol;
      flag_end <= skip_end;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n_q || (skip && skip_covers)) begin
      word_valid <= 1'b0;
    end else if (first_write) begin
      word_valid <= 1'b1;
    end else if (word_ready) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (first_write) begin
      word_symbol <= first_symbol;
      word_mask <= mask_final;
      word_scale <= scale_final;
    end
  end

  // idle from a register, as it gates the grid's wide step enable
  always_ff @(posedge clock) begin
    if (!reset_n_q) begin
      writer_idle <= 1'b0;
    end else begin
      writer_idle <= !step_valid && !step_write && !first_write && !(word_valid && !word_ready);
    end
  end

endmodule
