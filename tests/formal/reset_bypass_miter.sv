module reset_bypass_miter #(
  parameter bit INVARIANT = 1'b1
) (
  input logic clock,
  input logic reset_n_in,
  input logic scan_mode
);

  logic original_reset_n_out;
  logic mutant_reset_n_out;

  reset_sync original (
    .clock       (clock),
    .reset_n_in  (reset_n_in),
    .scan_mode   (scan_mode),
    .reset_n_out (original_reset_n_out)
  );

  reset_sync_mutant mutant (
    .clock       (clock),
    .reset_n_in  (reset_n_in),
    .scan_mode   (scan_mode),
    .reset_n_out (mutant_reset_n_out)
  );

  // start alike
  logic first;

  initial first = 1'b1;

  always_ff @(posedge clock) first <= 1'b0;

  always_comb begin
    if (first) begin
      assume (original.first_stage == mutant.first_stage);
      assume (original.second_stage == mutant.second_stage);
    end
  end

  always_comb begin
    reset_n_out_port: assert (original_reset_n_out == mutant_reset_n_out);
    if (INVARIANT) begin
      assert (original.first_stage == mutant.first_stage);
      assert (original.second_stage == mutant.second_stage);
    end
  end

endmodule
