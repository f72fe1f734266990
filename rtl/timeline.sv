module timeline (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        entry_valid,
  output logic        entry_ready,
  input  logic [63:0] entry_data,

  output logic        head_valid,
  input  logic        head_take,
  output logic        taken_valid,
  output logic [63:0] taken_data,

  output logic [7:0]  level,
  output logic        full
);

  logic       reset_n_q;
  logic       take;
  logic       write;
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [6:0] address;

  always_ff @(posedge clock) reset_n_q <= reset_n;

  // a take owns the single port, so an entry waits one cycle
  assign full = level[7];
  assign head_valid = reset_n_q & (level != 8'd0);
  assign take = head_take & head_valid;
  assign entry_ready = reset_n_q & ~full & ~take;
  assign write = entry_valid & entry_ready;

  always_ff @(posedge clock) begin
    if (!reset_n_q) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      taken_valid <= 1'b0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 7'd1;
      if (take)
        read_pointer <= read_pointer + 7'd1;
      if (write)
        level <= level + 8'd1;
      else if (take)
        level <= level - 8'd1;
      taken_valid <= take;
    end
  end

  assign address = take ? read_pointer : write_pointer;

  sram_128x64 u_store (
    .clock        (clock),
    .scan_enable  (scan_enable),
    .chip_enable  (write | take),
    .write_enable (write),
    .address      (address),
    .write_data   (entry_data),
    .read_data    (taken_data)
  );

endmodule
