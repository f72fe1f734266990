module ring_node (
  input  logic        ring_clock,
  input  logic        ring_reset_n,
  input  logic        core_in_reset_ring,

  input  logic        ring_in_valid,
  input  logic [49:0] ring_in_flit,
  output logic        ring_out_valid,
  output logic [49:0] ring_out_flit,

  input  logic        core_clock,
  input  logic        ring_reset_core_n,

  output logic        request_valid,
  input  logic        request_ready,
  output logic [1:0]  request_opcode,
  output logic [15:0] request_address,
  output logic [31:0] request_data,

  input  logic        response_valid,
  output logic        response_ready,
  input  logic [15:0] response_address,
  input  logic [31:0] response_data
);

  localparam logic [1:0] OPCODE_IDLE = 2'd0;
  localparam logic [1:0] OPCODE_WRITE = 2'd1;
  localparam logic [1:0] OPCODE_READ = 2'd2;
  localparam logic [1:0] OPCODE_RESPONSE = 2'd3;
  localparam logic [3:0] WINDOW = 4'h3;
  localparam logic [2:0] MAX_OUTSTANDING = 3'd4;

  logic        reset_n_q;
  logic        core_in_reset_q;
  logic [1:0]  in_opcode;
  logic        slot_empty;
  logic        request_room;
  logic        for_node;
  logic        take_write;
  logic        take_read;
  logic        take;
  logic        response_pending;
  logic        response_leave;
  logic [47:0] response_word;
  logic [2:0]  outstanding;

  always_ff @(posedge ring_clock) reset_n_q <= ring_reset_n;

  // the core reset is asserted asynchronously, so one flop takes it before it steers several decisions
  always_ff @(posedge ring_clock) core_in_reset_q <= core_in_reset_ring;

  // take decision
  assign in_opcode = ring_in_flit[49:48];
  assign slot_empty = ~ring_in_valid | (in_opcode == OPCODE_IDLE);
  assign for_node = ring_in_valid & (ring_in_flit[47:44] == WINDOW) & request_room & ~core_in_reset_q;
  assign take_write = for_node & (in_opcode == OPCODE_WRITE);
  // at the limit a read is still taken when a response can leave in its slot, to avoid a livelock on a full ring
  assign take_read = for_node & (in_opcode == OPCODE_READ) & ((outstanding != MAX_OUTSTANDING) | response_pending);
  assign take = take_write | take_read;
  assign response_leave = response_pending & (slot_empty | take);

  // output stage
  always_ff @(posedge ring_clock) begin
    if (!reset_n_q) begin
      ring_out_valid <= 1'b0;
      outstanding <= '0;
    end else begin
      ring_out_valid <= response_leave | (ring_in_valid & ~take);
      if (take_read & ~response_leave)
        outstanding <= outstanding + 3'd1;
      else if (response_leave & ~take_read)
        outstanding <= outstanding - 3'd1;
    end
  end

  always_ff @(posedge ring_clock) begin
    ring_out_flit <= response_leave ? {OPCODE_RESPONSE, response_word} : ring_in_flit;
  end

  cdc_fifo #(
    .WIDTH (50),
    .DEPTH (4)
  ) u_request_fifo (
    .write_clock   (ring_clock),
    .write_reset_n (ring_reset_n),
    .write_valid   (take),
    .write_ready   (request_room),
    .write_data    (ring_in_flit),
    .read_clock    (core_clock),
    .read_reset_n  (ring_reset_core_n),
    .read_valid    (request_valid),
    .read_ready    (request_ready),
    .read_data     ({request_opcode, request_address, request_data})
  );

  // at most four reads are outstanding, so a response always finds room
  cdc_fifo #(
    .WIDTH (48),
    .DEPTH (4)
  ) u_response_fifo (
    .write_clock   (core_clock),
    .write_reset_n (ring_reset_core_n),
    .write_valid   (response_valid),
    .write_ready   (response_ready),
    .write_data    ({response_address, response_data}),
    .read_clock    (ring_clock),
    .read_reset_n  (ring_reset_n),
    .read_valid    (response_pending),
    .read_ready    (response_leave),
    .read_data     (response_word)
  );

endmodule
