module llr_lookup #(
  parameter int LANES = 24
) (
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   ready_reset_n,

  input  logic                   llr_in_tvalid,
  output logic                   llr_in_tready,
  input  logic [8*LANES-1:0]     llr_in_tdata,
  input  logic [11+5*LANES-1:0]  llr_in_tuser,

  output logic                   llr_out_tvalid,
  output logic [11+5*LANES-1:0]  llr_out_tuser,

  input  logic [2:0]             grid_enable,
  input  logic [2:0]             store_clearing,
  input  logic [2:0]             store_holding,
  input  logic [2:0]             lookup_keep,

  output logic [2:0]             lookup_valid,
  output logic [8:0]             lookup_symbol,
  input  logic [2:0][63:0]       read_mask,
  input  logic [2:0][31:0]       read_scale,

  output logic [6:3]             stage_valid,
  output logic [8*LANES-1:0]     lane_llr,
  output logic [5*LANES-1:0]     lane_subband,
  output logic [63:0]            lane_mask,
  output logic [31:0]            lane_scale
);

  localparam int DATA_WIDTH = 8 * LANES;
  localparam int TAG_WIDTH = 11 + 5 * LANES;

  logic reset_n_q;

  always_ff @(posedge clock) begin
    reset_n_q <= reset_n;
  end

  // input ready
  // The ready falls with the reset pin, so no beat is transferred once the reset is asserted. Inside, the
  // take is gated by the synchronized reset, which also falls at the assertion: the raw pin may reach only
  // its synchronizer's flops.
  logic ready_q;
  logic ready;

  always_ff @(posedge clock) begin
    if (!reset_n_q) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !(|store_clearing) && !(|store_holding);
    end
  end

  assign ready = ready_q & reset_n;
  assign llr_in_tready = ready_q & ready_reset_n;

  // beat valid per stage
  logic [7:1] beat_valid;

  always_ff @(posedge clock) begin
    if (!reset_n_q) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= {beat_valid[6:1], llr_in_tvalid && ready};
    end
  end

  // stage 1
  logic [DATA_WIDTH-1:0] llr_stage1;
  logic [TAG_WIDTH-1:0]  tags_stage1;

  always_ff @(posedge clock) begin
    if (llr_in_tvalid && ready) begin
      llr_stage1 <= llr_in_tdata;
      tags_stage1 <= llr_in_tuser;
    end
  end

  // memory request
  logic [2:0] victim;

  for (genvar store = 0; store < 3; store++) begin : victims
    assign victim[store] = (tags_stage1[1:0] == store[1:0]);
  end

  assign lookup_valid = victim & {3{beat_valid[1]}};
  assign lookup_symbol = tags_stage1[10:2];

  // stage 2
  logic [DATA_WIDTH-1:0] llr_stage2;
  logic [TAG_WIDTH-1:0]  tags_stage2;
  logic [5:0][2:0]       memory_select;

  always_ff @(posedge clock) begin
    if (beat_valid[1]) begin
      llr_stage2 <= llr_stage1;
      tags_stage2 <= tags_stage1;
      memory_select <= {6{victim & grid_enable & ~lookup_keep}};
    end
  end

  // stage 3
  logic [DATA_WIDTH-1:0] llr_stage3;
  logic [TAG_WIDTH-1:0]  tags_stage3;
  logic [63:0]           selected_mask;
  logic [31:0]           selected_scale;

  // victim 3, a disabled grid and a flagged address select no store, which reads as keep
  // (one copy of the select per 16 bits of the word, to limit its load)
  logic [2:0][95:0] store_word;
  logic [95:0]      selected_word;

  for (genvar store = 0; store < 3; store++) begin : words
    assign store_word[store] = {read_scale[store], read_mask[store]};
  end

  always_comb begin
    selected_word = '0;
    for (int store = 0; store < 3; store++) begin
      for (int copy = 0; copy < 6; copy++) begin
        selected_word[16*copy +: 16] = selected_word[16*copy +: 16] | (store_word[store][16*copy +: 16] & {16{memory_select[copy][store]}});
      end
    end
  end

  assign selected_mask = selected_word[63:0];
  assign selected_scale = selected_word[95:64];

  always_ff @(posedge clock) begin
    if (beat_valid[2]) begin
      llr_stage3 <= llr_stage2;
      tags_stage3 <= tags_stage2;
      lane_mask <= selected_mask;
      lane_scale <= selected_scale;
    end
  end

  assign lane_llr = llr_stage3;
  assign lane_subband = tags_stage3[TAG_WIDTH-1:11];
  assign stage_valid = beat_valid[6:3];

  // tags to the output register
  logic [TAG_WIDTH-1:0] tags_stage4;
  logic [TAG_WIDTH-1:0] tags_stage5;
  logic [TAG_WIDTH-1:0] tags_stage6;
  logic [TAG_WIDTH-1:0] tags_stage7;

  always_ff @(posedge clock) begin
    if (beat_valid[3]) begin
      tags_stage4 <= tags_stage3;
    end
    if (beat_valid[4]) begin
      tags_stage5 <= tags_stage4;
    end
    if (beat_valid[5]) begin
      tags_stage6 <= tags_stage5;
    end
    if (beat_valid[6]) begin
      tags_stage7 <= tags_stage6;
    end
  end

  assign llr_out_tvalid = beat_valid[7];
  assign llr_out_tuser = tags_stage7;

endmodule
