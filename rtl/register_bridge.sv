module register_bridge #(
  parameter int LANES = idc_pkg::LANES
) (
  input  logic            clock,
  input  logic            ring_reset_core_n,
  input  logic            core_reset_n,

  input  logic            request_valid,
  output logic            request_ready,
  input  logic [1:0]      request_opcode,
  input  logic [15:0]     request_address,
  input  logic [31:0]     request_data,

  output logic            response_valid,
  input  logic            response_ready,
  output logic [15:0]     response_address,
  output logic [31:0]     response_data,

  output logic            register_write,
  output logic            register_read,
  output logic [11:2]     register_address,
  output logic [31:0]     register_write_data,
  input  logic [31:0]     register_read_data,

  input  logic [31:0]     tick,
  input  logic            tick_valid,
  input  logic            clearing,
  input  logic [7:0]      timeline_full,
  input  logic [7:0][7:0] timeline_level
);

  localparam logic [1:0] OPCODE_READ = 2'd2;

  localparam logic [11:2] ID_ADDRESS = 10'h000;
  localparam logic [11:2] STATUS_ADDRESS = 10'h001;
  localparam logic [11:2] LEVEL_CELLULAR_ADDRESS = 10'h002;
  localparam logic [11:2] LEVEL_CONNECTIVITY_ADDRESS = 10'h003;
  localparam logic [11:2] TICK_ADDRESS = 10'h004;

  localparam logic [15:0] DEVICE = 16'h1DC0;
  localparam logic [7:0] REVISION = 8'h00;

  typedef enum logic [1:0] {
    IDLE,
    STROBE,
    COLLECT,
    RESPOND
  } bridge_state_t;

  bridge_state_t state;

  logic        ring_reset_n_q;
  logic        core_reset_n_q;
  logic        request_take;
  logic        request_is_read;
  logic [15:0] access_address;
  logic        cut;
  logic        cut_now;
  logic [31:0] id_value;
  logic [31:0] status_value;
  logic [31:0] tick_value;
  logic [31:0] global_value;
  logic [31:0] global_read_data;

  always_ff @(posedge clock) ring_reset_n_q <= ring_reset_core_n;
  always_ff @(posedge clock) core_reset_n_q <= core_reset_n;

  // request handling
  assign request_ready = ring_reset_n_q & core_reset_n_q & (state == IDLE);
  assign request_take = request_valid & request_ready;
  assign request_is_read = request_opcode == OPCODE_READ;

  always_ff @(posedge clock) begin
    if (!ring_reset_n_q) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (request_take & request_is_read)
            state <= STROBE;
        STROBE:
          state <= COLLECT;
        COLLECT:
          state <= RESPOND;
        RESPOND:
          if (response_ready)
            state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (request_take) begin
      access_address <= request_address;
      register_write_data <= request_data;
    end
  end

  // request_ready is low in either reset, so the strobes need no reset of their own
  always_ff @(posedge clock) begin
    register_write <= request_take & ~request_is_read;
    register_read <= request_take & request_is_read;
  end

  assign register_address = access_address[11:2];

  // a core reset while the units read makes the read an error
  always_ff @(posedge clock) cut <= (state == STROBE) & ~core_reset_n_q;

  assign cut_now = cut | ~core_reset_n_q;

  always_ff @(posedge clock) begin
    if (state == COLLECT) begin
      response_address <= {access_address[15:1], access_address[0] | cut_now};
      response_data <= cut_now ? '0 : register_read_data | global_read_data;
    end
  end

  assign response_valid = state == RESPOND;

  // global registers
  assign id_value = {DEVICE, 8'(LANES), REVISION};
  assign status_value = {16'd0, timeline_full, 5'd0, 1'b0, clearing, tick_valid};
  assign tick_value = tick_valid ? tick : '0;

  always_comb begin
    case (register_address)
      ID_ADDRESS:
        global_value = id_value;
      STATUS_ADDRESS:
        global_value = status_value;
      LEVEL_CELLULAR_ADDRESS:
        global_value = timeline_level[3:0];
      LEVEL_CONNECTIVITY_ADDRESS:
        global_value = timeline_level[7:4];
      TICK_ADDRESS:
        global_value = tick_value;
      default:
        global_value = '0;
    endcase
  end

  always_ff @(posedge clock) global_read_data <= register_read ? global_value : '0;

endmodule
