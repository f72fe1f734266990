module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [63:0] memory [0:127];

  // The Liberty has no arc between the two clocks, so a read must neither meet a write of its word on one edge
  // nor follow it on the next edge of the core clock; either is reported and the read data turns unknown. Scan
  // shift clocks both ports from random register states, so +scan_shift turns the checks off there. The next
  // edge is known from +period_ns, and the first four periods, before a reset can have reached the pointers, go
  // unchecked.
  bit         checking;
  realtime    period;
  realtime    checked_from;
  realtime    read_edge;
  realtime    write_edge;
  bit         read_done;
  logic [6:0] read_word;
  realtime    write_time [0:127];
  bit         written [0:127];

  initial begin
    period = 0.0;
    void'($value$plusargs("period_ns=%f", period));
    checking = !$test$plusargs("scan_shift");
    checked_from = 4.0 * period;
    read_edge = -1.0;
    write_edge = -1.0;
    read_done = 1'b0;
    read_word = '0;
    for (int word = 0; word < 128; word++) begin
      write_time[word] = 0.0;
      written[word] = 1'b0;
    end
  end

  function automatic bit hazard_checked();
    return checking && $realtime >= checked_from;
  endfunction

  // Both ports in one process, so that a meet is seen whichever clock rises first. A gated clock that is high
  // here rose at this time, because both clocks pulse from the same edge.
  always @(posedge rclk or posedge wclk) begin
    if (wclk === 1'b1 && write_edge != $realtime) begin
      write_edge = $realtime;
      if (wen_in) begin
        if (hazard_checked() && read_edge == $realtime && read_done && read_word == waddr_in) begin
          $error("word %0d read and written on one edge", waddr_in);
          rdata_out <= 'x;
        end
        write_time[waddr_in] = $realtime;
        written[waddr_in] = 1'b1;
        for (int bit_index = 0; bit_index < 64; bit_index++)
          if (wmask_in[bit_index])
            memory[waddr_in][bit_index] <= wdata_in[bit_index];
      end
    end

    // read data holds between reads
    if (rclk === 1'b1 && read_edge != $realtime) begin
      read_edge = $realtime;
      read_done = ren_in === 1'b1;
      read_word = raddr_in;
      if (ren_in) begin
        if (hazard_checked() && written[raddr_in] && write_time[raddr_in] == $realtime) begin
          $error("word %0d read and written on one edge", raddr_in);
          rdata_out <= 'x;
        end else if (hazard_checked() && period > 0.0 && written[raddr_in]
                     && $realtime - write_time[raddr_in] < 1.5 * period) begin
          $error("word %0d read on the edge after its write", raddr_in);
          rdata_out <= 'x;
        end else begin
          rdata_out <= memory[raddr_in];
        end
      end
    end
  end

endmodule
