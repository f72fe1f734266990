module soft_bit_lane (
  input  logic        clock,
  input  logic [6:3]  stage_valid,
  input  logic [7:0]  llr,
  input  logic [4:0]  subband,
  input  logic [63:0] mask,
  input  logic [31:0] scale,
  output logic [7:0]  llr_out
);

  // code and scale of the subband
  logic [1:0] code;
  logic [7:0] quarter_scale;
  logic [7:0] factor;

  assign code = mask[2*subband +: 2];
  assign quarter_scale = scale[8*subband[4:3] +: 8];

  // Keep multiplies by unity so that it shares the rescale path, and erase by zero.
  always_comb begin
    case (code)
      idc_pkg::CODE_KEEP: factor = idc_pkg::SCALE_UNITY;
      idc_pkg::CODE_DERATE: factor = quarter_scale;
      default: factor = 8'd0;
    endcase
  end

  // stage 4
  logic [7:0] llr_stage4;
  logic [7:0] factor_stage4;
  logic       keep_stage4;

  always_ff @(posedge clock) begin
    if (stage_valid[3]) begin
      llr_stage4 <= llr;
      factor_stage4 <= factor;
      keep_stage4 <= (code == idc_pkg::CODE_KEEP);
    end
  end

  // stage 5, the product split by scale nibble so that stage 6 finishes the sum.
  // Adding 32, or 31 below zero, before the shift by 6 rounds half away from zero. The low
  // four bits of the low half can be dropped, because the high half starts at bit 4.
  logic signed [11:0] llr_wide;
  logic signed [11:0] round_bias;
  logic signed [11:0] high_product;
  logic signed [7:0]  low_product;
  logic signed [11:0] high_stage5;
  logic signed [7:0]  low_stage5;
  logic               keep_stage5;

  assign llr_wide = $signed({{4{llr_stage4[7]}}, llr_stage4});
  assign round_bias = llr_stage4[7] ? 12'sd31 : 12'sd32;
  assign high_product = llr_wide * $signed({8'd0, factor_stage4[7:4]});
  assign low_product = 8'((llr_wide * $signed({8'd0, factor_stage4[3:0]}) + round_bias) >>> 4);

  always_ff @(posedge clock) begin
    if (stage_valid[4]) begin
      high_stage5 <= high_product;
      low_stage5 <= low_product;
      keep_stage5 <= keep_stage4;
    end
  end

  // sum of the halves
  logic signed [11:0] scaled_sum;
  logic signed [9:0]  rounded;

  assign scaled_sum = high_stage5 + {{4{low_stage5[7]}}, low_stage5};
  assign rounded = 10'(scaled_sum >>> 2);

  // saturate, except for keep which must pass -128
  logic [7:0] result;

  always_comb begin
    if (keep_stage5) begin
      result = rounded[7:0];
    end else if (rounded > 10'sd127) begin
      result = 8'sd127;
    end else if (rounded < -10'sd127) begin
      result = -8'sd127;
    end else begin
      result = rounded[7:0];
    end
  end

  // stage 6
  logic [7:0] result_stage6;

  always_ff @(posedge clock) begin
    if (stage_valid[5]) begin
      result_stage6 <= result;
    end
  end

  // stage 7
  always_ff @(posedge clock) begin
    if (stage_valid[6]) begin
      llr_out <= result_stage6;
    end
  end

endmodule
