module reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clock or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // raw port in test mode
  // Kit cells, so that synthesis cannot merge the select into a gate whose
  // consensus term passes the raw reset in functional mode.
  logic functional_mode;

  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (scan_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (reset_n_in),
    .B1 (functional_mode),
    .B2 (second_stage),
    .Y  (reset_n_out)
  );

endmodule
