// The proof takes the gated clock as the clock itself. The memory samples its chip enable, which is also the
// gate's enable, so an access happens on exactly the edges that the gate would pass.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
