module symbol_timer #(
  parameter int VICTIM = 0
) (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        register_write,
  input  logic        register_read,
  input  logic [11:2] register_address,
  input  logic [31:0] register_write_data,
  output logic [31:0] register_read_data,

  input  logic [31:0] tick,
  input  logic        tick_valid,

  input  logic        writer_idle,
  output logic        grid_enable,
  output logic        in_symbol,
  output logic        step_valid,
  output logic        step_write,
  output logic [8:0]  step_symbol
);

  localparam logic [11:2] BASE = 10'h080 + 10'h040 * VICTIM[9:0];
  localparam logic [11:2] CONTROL_ADDRESS = BASE;
  localparam logic [11:2] START_ADDRESS = BASE + 10'd1;
  localparam logic [11:2] LENGTH_ADDRESS = BASE + 10'd2;
  localparam logic [11:2] LONG_ADDRESS = BASE + 10'd3;

  logic reset_n_q;

  always_ff @(posedge clock) begin
    reset_n_q <= reset_n;
  end

  // grid registers
  logic        enable;
  logic [31:0] grid_start;
  logic [15:0] length;
  logic [6:0]  remainder;
  logic [15:0] extra;
  logic [8:0]  period;

  always_ff @(posedge clock) begin
    if (!reset_n_q) begin
      enable <= 1'b0;
      grid_start <= '0;
      length <= '0;
      remainder <= '0;
      extra <= '0;
      period <= '0;
    end else if (register_write) begin
      case (register_address)
        CONTROL_ADDRESS: begin
          enable <= register_write_data[0];
        end
        START_ADDRESS: begin
          grid_start <= register_write_data;
        end
        LENGTH_ADDRESS: begin
          length <= register_write_data[15:0];
          remainder <= register_write_data[22:16];
        end
        LONG_ADDRESS: begin
          extra <= register_write_data[15:0];
          period <= register_write_data[24:16];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n_q || !register_read) begin
      register_read_data <= '0;
    end else begin
      case (register_address)
        CONTROL_ADDRESS: begin
          register_read_data <= {31'd0, enable};
        end
        START_ADDRESS: begin
          register_read_data <= grid_start;
        end
        LENGTH_ADDRESS: begin
          register_read_data <= {9'd0, remainder, length};
        end
        LONG_ADDRESS: begin
          register_read_data <= {7'd0, period, extra};
        end
        default: begin
          register_read_data <= '0;
        end
      endcase
    end
  end

  assign grid_enable = enable;

  // grid state
  // boundary is B0 while waiting, else the end of the current symbol
  logic        waiting;
  logic [31:0] boundary;
  logic [31:0] symbol_start;
  logic [8:0]  symbol;
  logic [6:0]  fraction;
  logic [8:0]  long_index;
  logic [16:0] increment;
  logic        crossed;
  logic        started;
  logic        settle;

  logic [7:0]  fraction_sum;
  logic [6:0]  fraction_less;
  logic        fraction_carry;
  logic        long_symbol;
  logic        step;

  always_comb begin
    fraction_sum = {1'b0, fraction} + {1'b0, remainder};
    fraction_less = fraction_sum[6:0] - 7'd125;
    fraction_carry = fraction_sum >= 8'd125;
    long_symbol = (period != 9'd0) && (long_index == 9'd0);
    step = enable && tick_valid && crossed && !settle && writer_idle;
  end

  // boundary tests, one cycle behind the counter
  always_ff @(posedge clock) begin
    if (!reset_n_q) begin
      crossed <= 1'b0;
      started <= 1'b0;
    end else begin
      crossed <= tick_valid && ((tick - boundary) < 32'h8000_0000);
      started <= tick_valid && ((tick - symbol_start) < 32'h8000_0000);
    end
  end

  // next symbol length
  always_ff @(posedge clock) begin
    increment <= {1'b0, length} + {16'd0, fraction_carry} + (long_symbol ? {1'b0, extra} : 17'd0);
  end

  // Settle is held for the cycle after each step so that the stale boundary test and
  // the writer's not yet visible step cannot start another one.
  always_ff @(posedge clock) begin
    if (!reset_n_q || !enable) begin
      waiting <= 1'b1;
      symbol <= '0;
      fraction <= '0;
      long_index <= '0;
      settle <= 1'b1;
    end else if (step) begin
      waiting <= 1'b0;
      symbol <= waiting ? 9'd0 : symbol + 9'd1;
      fraction <= fraction_carry ? fraction_less : fraction_sum[6:0];
      long_index <= (long_index + 9'd1 == period) ? 9'd0 : long_index + 9'd1;
      settle <= 1'b1;
    end else begin
      settle <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (!enable) begin
      boundary <= grid_start;
      symbol_start <= grid_start;
    end else if (step) begin
      boundary <= boundary + {15'd0, increment};
      symbol_start <= boundary;
    end
  end

  // word hand-off
  always_ff @(posedge clock) begin
    if (!reset_n_q) begin
      step_valid <= 1'b0;
      step_write <= 1'b0;
    end else begin
      step_valid <= step;
      step_write <= step && !waiting;
    end
  end

  always_ff @(posedge clock) begin
    if (step) begin
      step_symbol <= symbol;
    end
  end

  assign in_symbol = enable && tick_valid && !waiting && !settle && !crossed && started;

endmodule
