module cdc_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic             write_clock,
  input  logic             write_reset_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clock,
  input  logic             read_reset_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = INDEX_WIDTH + 1;

  // a full pointer differs from the other side's in its two top gray bits
  localparam logic [POINTER_WIDTH-1:0] FULL_FLIP = {2'b11, {(POINTER_WIDTH - 2){1'b0}}};

  logic [WIDTH-1:0]         storage [DEPTH];

  logic                     write_reset_n_q;
  logic                     write_ready_q;
  logic                     write_push;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] write_gray_next;
  logic [POINTER_WIDTH-1:0] read_gray_synced;

  logic                     read_reset_n_q;
  logic                     read_pop;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer_next;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] write_gray_synced;

  // write side
  always_ff @(posedge write_clock) write_reset_n_q <= write_reset_n;

  // The synchronized reset falls at the assertion, so no word is taken once the reset is asserted.
  assign write_ready = write_ready_q & write_reset_n;
  assign write_push = write_valid & write_ready;
  assign write_pointer_next = write_pointer + POINTER_WIDTH'(write_push);
  assign write_gray_next = write_pointer_next ^ (write_pointer_next >> 1);

  always_ff @(posedge write_clock) begin
    if (!write_reset_n_q) begin
      write_pointer <= '0;
      write_gray <= '0;
      write_ready_q <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_gray_next;
      write_ready_q <= write_gray_next != (read_gray_synced ^ FULL_FLIP);
    end
  end

  always_ff @(posedge write_clock) begin
    if (write_push)
      storage[write_pointer[INDEX_WIDTH-1:0]] <= write_data;
  end

  for (genvar i = 0; i < POINTER_WIDTH; i++) begin : read_pointer_sync
    sync_cell u_sync (
      .clock    (write_clock),
      .reset_n  (write_reset_n_q),
      .data_in  (read_gray[i]),
      .data_out (read_gray_synced[i])
    );
  end

  // read side
  always_ff @(posedge read_clock) read_reset_n_q <= read_reset_n;

  assign read_valid = read_reset_n_q & (read_gray != write_gray_synced);
  assign read_pop = read_valid & read_ready;
  assign read_pointer_next = read_pointer + POINTER_WIDTH'(read_pop);

  always_ff @(posedge read_clock) begin
    if (!read_reset_n_q) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // the word under the read pointer was written before its pointer crossed
  assign read_data = storage[read_pointer[INDEX_WIDTH-1:0]];

  for (genvar i = 0; i < POINTER_WIDTH; i++) begin : write_pointer_sync
    sync_cell u_sync (
      .clock    (read_clock),
      .reset_n  (read_reset_n_q),
      .data_in  (write_gray[i]),
      .data_out (write_gray_synced[i])
    );
  end

endmodule
