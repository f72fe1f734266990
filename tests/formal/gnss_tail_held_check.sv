module gnss_tail_held_check #(
  parameter bit HELD = 1'b1
) (
  input logic             clock,
  input logic             reset_n,
  input logic             time_sync_valid,
  input logic [31:0]      time_sync_tick,
  input logic             register_write,
  input logic             register_read,
  input logic [11:2]      register_address,
  input logic [31:0]      register_write_data,
  input logic [7:0]       head_valid,
  input logic [7:0]       taken_valid,
  input logic [7:0][63:0] taken_data,
  input logic [2:0]       writer_idle
);

  localparam logic [11:2] GNSS_CONFIG_ADDRESS = 10'h043;

  logic [3:0]       blank_gate;
  logic [31:0]      register_read_data;
  logic [7:0]       head_take;
  logic [31:0]      tick;
  logic             tick_valid;
  logic [2:0]       grid_enable;
  logic [2:0]       mark_valid;
  logic [2:0]       mark_timeline;
  logic [1:0]       mark_active;
  logic [1:0][3:0]  mark_class;
  logic [1:0][3:0]  mark_group;
  logic [2:0]       step_valid;
  logic [2:0]       step_write;
  logic [2:0][8:0]  step_symbol;
  logic [2:0]       skip_all;
  logic [2:0][8:0]  skip_end;

  window_predictor predictor (
    .clock               (clock),
    .reset_n             (reset_n),
    .time_sync_valid     (time_sync_valid),
    .time_sync_tick      (time_sync_tick),
    .blank_gate          (blank_gate),
    .register_write      (register_write),
    .register_read       (register_read),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .head_valid          (head_valid),
    .head_take           (head_take),
    .taken_valid         (taken_valid),
    .taken_data          (taken_data),
    .tick                (tick),
    .tick_valid          (tick_valid),
    .grid_enable         (grid_enable),
    .mark_valid          (mark_valid),
    .mark_timeline       (mark_timeline),
    .mark_active         (mark_active),
    .mark_class          (mark_class),
    .mark_group          (mark_group),
    .step_valid          (step_valid),
    .step_write          (step_write),
    .step_symbol         (step_symbol),
    .skip_all            (skip_all),
    .skip_end            (skip_end),
    .writer_idle         (writer_idle)
  );

  // the tail field is never written nonzero
  always_comb begin
    if (HELD && register_write && register_address == GNSS_CONFIG_ADDRESS) begin
      assume (register_write_data[15:12] == 4'd0);
    end
  end

  // from the first edge that clears the predictor's registers on
  logic reset_seen = 1'b0;
  logic gate_without_tail;
  logic gnss_config_read;

  always_ff @(posedge clock) begin
    reset_seen <= reset_seen || !predictor.reset_n_q;
    gate_without_tail <= predictor.reset_n_q && predictor.gate_any[3];
    gnss_config_read <= register_read && register_address == GNSS_CONFIG_ADDRESS;
  end

  // the invariant inside, which the bad input leaves out so that a port shows the change
  always_comb begin
    if (HELD && reset_seen) begin
      tail_registers: assert (predictor.gnss_tail == 4'd0 && predictor.tail_count == 4'd0);
      read_register: assert (predictor.gate_read_data[15:12] == 4'd0);
    end
  end

  always_comb begin
    if (reset_seen) begin
      gate_port: assert (blank_gate[3] == gate_without_tail);
      if (gnss_config_read) begin
        read_data_port: assert (register_read_data[15:12] == 4'd0);
      end
    end
  end

endmodule
