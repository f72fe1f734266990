package idc_pkg;

  // soft-bit lanes, 4 to 28
  parameter int LANES = 28;

  parameter int TUSER_WIDTH = 11 + 5 * LANES;

  // llr codes
  parameter logic [1:0] CODE_KEEP = 2'd0;
  parameter logic [1:0] CODE_DERATE = 2'd1;
  parameter logic [1:0] CODE_ERASE = 2'd2;

  parameter logic [7:0] SCALE_UNITY = 8'h40;

endpackage
