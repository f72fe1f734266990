module late_schedule_miter #(
  parameter bit INVARIANT = 1'b1
) (
  input logic            clock,
  input logic            ring_reset_core_n,
  input logic            core_reset_n,
  input logic            request_valid,
  input logic [1:0]      request_opcode,
  input logic [15:0]     request_address,
  input logic [31:0]     request_data,
  input logic            response_ready,
  input logic [31:0]     register_read_data,
  input logic [31:0]     tick,
  input logic            tick_valid,
  input logic            clearing,
  input logic [7:0]      timeline_full,
  input logic [7:0]      entry_valid,
  input logic [7:0][7:0] timeline_level
);

  localparam logic [1:0] OPCODE_WRITE = 2'd1;
  localparam logic [1:0] OPCODE_READ = 2'd2;
  localparam logic [15:0] STATUS_ADDRESS = 16'h3004;

  logic        request_ready;
  logic        response_valid;
  logic [15:0] response_address;
  logic [31:0] response_data;
  logic        register_write;
  logic        register_read;
  logic [11:2] register_address;
  logic [31:0] register_write_data;

  register_bridge bridge (
    .clock               (clock),
    .ring_reset_core_n   (ring_reset_core_n),
    .core_reset_n        (core_reset_n),
    .request_valid       (request_valid),
    .request_ready       (request_ready),
    .request_opcode      (request_opcode),
    .request_address     (request_address),
    .request_data        (request_data),
    .response_valid      (response_valid),
    .response_ready      (response_ready),
    .response_address    (response_address),
    .response_data       (response_data),
    .register_write      (register_write),
    .register_read       (register_read),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .tick                (tick),
    .tick_valid          (tick_valid),
    .clearing            (clearing),
    .timeline_full       (timeline_full),
    .entry_valid         (entry_valid),
    .timeline_level      (timeline_level)
  );

  // The ring node hands on only word-aligned writes and reads for its window, and no unit answers a read of
  // STATUS, which the bridge decodes itself.
  always_comb begin
    if (request_valid) begin
      assume ((request_opcode == OPCODE_WRITE) || (request_opcode == OPCODE_READ));
      assume (request_address[15:12] == 4'h3);
      assume (request_address[1:0] == 2'd0);
    end
    if (register_address == STATUS_ADDRESS[11:2])
      assume (register_read_data == '0);
  end

  logic request_take;
  logic status_clear;
  logic read_take;

  assign request_take = request_valid && request_ready;
  assign status_clear = request_take && (request_opcode == OPCODE_WRITE) && (request_address == STATUS_ADDRESS) && request_data[2];
  assign read_take = request_take && (request_opcode == OPCODE_READ);

  // reference flag
  // The reset port is the synchronizer's output, which falls before the first edge of the reset, so the flag
  // is 0 from the second edge on. A write of a one to bit 2 clears the flag at the edge after it is taken,
  // unless an entry waits at a full timeline in that cycle, and the set then wins.
  logic reference_reset_n;
  logic reference_clear;
  logic reference_set;
  logic reference_flag;

  assign reference_set = |(entry_valid & timeline_full);

  always_ff @(posedge clock) begin
    reference_reset_n <= core_reset_n;
    reference_clear <= status_clear;
    reference_flag <= reference_reset_n && (reference_set || (reference_flag && !reference_clear));
  end

  // reads in flight
  // A read samples STATUS in the cycle after it is taken. A core reset in that cycle or the next cuts the
  // access short, and the response is an error.
  logic        read_pending;
  logic        read_first;
  logic        read_second;
  logic [15:0] read_address;
  logic [31:0] read_status;
  logic        read_cut;

  always_ff @(posedge clock) begin
    read_first <= read_take;
    read_second <= read_first;
    if (read_take) begin
      read_pending <= 1'b1;
      read_address <= request_address;
    end else if (response_valid && response_ready) begin
      read_pending <= 1'b0;
    end
    if (read_first) begin
      read_status <= {16'd0, timeline_full, 5'd0, reference_flag, clearing, tick_valid};
      read_cut <= !reference_reset_n;
    end else if (read_second && !reference_reset_n) begin
      read_cut <= 1'b1;
    end
  end

  // start alike, with no access under way
  logic first;

  initial first = 1'b1;
  initial read_pending = 1'b0;
  initial read_first = 1'b0;
  initial read_second = 1'b0;
  initial reference_clear = 1'b0;

  always_ff @(posedge clock) first <= 1'b0;

  always_comb begin
    if (first) begin
      assume (reference_reset_n == bridge.core_reset_n_q);
      assume (reference_flag == bridge.late_schedule);
      assume (!register_write);
    end
  end

  // the ports
  always_comb begin
    if (response_valid && read_pending) begin
      response_address_port: assert (response_address == {read_address[15:1], read_cut});
      if (read_cut)
        response_error_port: assert (response_data == '0);
      else if (read_address == STATUS_ADDRESS)
        status_read_port: assert (response_data == read_status);
    end
  end

  // the induction's invariant
  always_comb begin
    if (INVARIANT) begin
      assert (reference_reset_n == bridge.core_reset_n_q);
      assert (reference_flag == bridge.late_schedule);
      assert (reference_clear == bridge.late_clear);
    end
  end

endmodule
