module tie_cell #(
  parameter bit VALUE = 1'b1
) (
  output logic tie
);

  // kit cell instance so the net survives synthesis and can be rewired in metal
  if (VALUE) begin : g_high
    TIEHIx1_ASAP7_75t_R u_tie (
      .H (tie)
    );
  end else begin : g_low
    TIELOx1_ASAP7_75t_R u_tie (
      .L (tie)
    );
  end

endmodule
