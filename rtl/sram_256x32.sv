module sram_256x32 (
  input  logic        clock,
  input  logic        scan_enable,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic memory_clock;

  clock_gate gate (
    .clock      (clock),
    .enable     (chip_enable),
    .test_enable(scan_enable),
    .gated_clock(memory_clock)
  );

  fakeram7_256x32 memory (
    .clk    (memory_clock),
    .ce_in  (chip_enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
