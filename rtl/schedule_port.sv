module schedule_port #(
  parameter bit CROSSING = 1'b0
) (
  input  logic        core_clock,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        core_reset_n,
  input  logic        ready_reset_n,
  input  logic        clearing,
  input  logic        source_clock,
  input  logic        source_reset_n,
  input  logic        source_reset_core_n,
  // verilator lint_on UNUSEDSIGNAL

  input  logic        port_valid,
  output logic        port_ready,
  input  logic [63:0] port_data,

  output logic        entry_valid,
  input  logic        entry_ready,
  output logic [63:0] entry_data
);

  if (CROSSING) begin : connectivity

    // both sides follow the connectivity reset alone, so entries outlast a core reset
    cdc_fifo #(
      .WIDTH (64),
      .DEPTH (4)
    ) u_fifo (
      .write_clock   (source_clock),
      .write_reset_n (source_reset_n),
      .write_valid   (port_valid),
      .write_ready   (port_ready),
      .write_data    (port_data),
      .read_clock    (core_clock),
      .read_reset_n  (source_reset_core_n),
      .read_valid    (entry_valid),
      .read_ready    (entry_ready),
      .read_data     (entry_data)
    );

  end else begin : cellular

    logic        reset_n_q;
    logic        main_valid;
    logic [63:0] main_data;
    logic        skid_valid;
    logic [63:0] skid_data;
    logic        port_take;
    logic        main_free;
    logic        skid_valid_next;
    logic        ready_q;

    always_ff @(posedge core_clock) reset_n_q <= core_reset_n;

    // The ready falls with the reset pin, so no entry is transferred once the reset is asserted. Inside,
    // the take is gated by the synchronized reset, which also falls at the assertion: the raw pin may reach
    // only its synchronizer's flops.
    assign port_ready = ready_q & ready_reset_n;

    assign port_take = port_valid & ready_q & core_reset_n;
    assign main_free = ~main_valid | entry_ready;
    assign skid_valid_next = ~main_free & (skid_valid | port_take);

    always_ff @(posedge core_clock) begin
      if (!reset_n_q) begin
        main_valid <= 1'b0;
        skid_valid <= 1'b0;
        ready_q <= 1'b0;
      end else begin
        main_valid <= ~main_free | skid_valid | port_take;
        skid_valid <= skid_valid_next;
        ready_q <= ~skid_valid_next & ~clearing;
      end
    end

    // input registers
    always_ff @(posedge core_clock) begin
      if (main_free)
        main_data <= skid_valid ? skid_data : port_data;
    end

    always_ff @(posedge core_clock) begin
      if (!skid_valid)
        skid_data <= port_data;
    end

    assign entry_valid = main_valid;
    assign entry_data = main_data;

  end

endmodule
