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
  output logic [8:0]  step_symbol,
  output logic        skip_all,
  output logic [8:0]  skip_end,

  // the shared catch-up search
  output logic        search_request,
  output logic        search_cancel,
  output logic [15:0] search_length,
  output logic [6:0]  search_remainder,
  output logic [15:0] search_extra,
  output logic [8:0]  search_period,
  output logic [31:0] search_boundary,
  output logic [31:0] search_target,
  output logic [6:0]  search_fraction_start,
  output logic [8:0]  search_index_start,
  output logic [8:0]  search_symbol_start,
  input  logic        search_grant,
  input  logic        search_active,
  input  logic        search_finish,
  input  logic [9:0]  search_advance,
  input  logic [8:0]  found_symbol,
  input  logic [31:0] found_boundary,
  input  logic [6:0]  found_fraction,
  input  logic [8:0]  found_index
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
  // boundary is B0 while waiting, else the end of the current symbol, and boundary_after is
  // the boundary that follows it. increment is the length of the symbol after boundary_after,
  // and fraction and long_index belong to the symbol after that one. bound_fraction and
  // bound_index are the accumulator and the index modulo N of the symbol that starts at
  // boundary, after_fraction and after_index those of the symbol that starts at boundary_after.
  logic        waiting;
  logic        state_primed;
  logic        primed;
  logic [31:0] boundary;
  logic [31:0] boundary_after;
  logic [31:0] symbol_start;
  logic [8:0]  symbol;
  logic [8:0]  symbol_base;
  logic [6:0]  fraction;
  logic [8:0]  long_index;
  logic [6:0]  bound_fraction;
  logic [8:0]  bound_index;
  logic [6:0]  after_fraction;
  logic [8:0]  after_index;
  logic [16:0] increment;
  logic        crossed;
  logic        crossed_after;
  logic        started;
  logic        stepped;

  logic [7:0]  fraction_sum;
  logic [6:0]  fraction_less;
  logic        fraction_carry;
  logic        long_symbol;
  logic        crossed_now;
  logic        step;
  logic        advance;

  // catch-up search and reload
  logic        searching;
  logic        search_start;
  logic        search_done;
  logic [1:0]  reload;
  logic        parked;
  logic [31:0] park_boundary;
  logic [6:0]  park_fraction;
  logic [8:0]  park_index;

  always_comb begin
    fraction_sum = {1'b0, fraction} + {1'b0, remainder};
    fraction_less = fraction_sum[6:0] - 7'd125;
    fraction_carry = fraction_sum >= 8'd125;
    long_symbol = (period != 9'd0) && (long_index == 9'd0);
  end

  // The grid is parked while disabled, and for two cycles when it reloads at the end of a
  // search. A parked grid holds the length and state of the symbol that it starts at.
  assign parked = !enable || (reload != 2'd0);

  // After a step the boundary test of the new boundary is the one made a cycle earlier on
  // boundary_after. A symbol that is found ended in the cycle after the grid entered it starts
  // a search for the symbol that contains the counter's value, and any other step out of a
  // symbol waits for the writer.
  always_comb begin
    crossed_now = stepped ? (crossed_after || crossed_after_peak) : (crossed || crossed_peak);
    step = enable && tick_valid && primed && !searching && !parked && crossed_now
           && (waiting || (!stepped && writer_idle));
    search_start = enable && tick_valid && primed && !searching && !parked && crossed_now
                   && stepped && !waiting;
    advance = step || (enable && !parked && state_primed && !primed);
  end

  // boundary tests, one cycle behind the counter
  // From the start of a search until the grid has entered the symbol found, the tests also take
  // the farthest value that the counter has shown, so that an end shown in that time stays
  // passed when a sync moves the counter back.
  logic        catching;
  logic [31:0] peak;
  logic        crossed_peak;
  logic        crossed_after_peak;

  always_ff @(posedge clock) begin
    if (!tick_valid || !catching || ((tick - peak) < 32'h8000_0000)) begin
      peak <= tick;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n_q) begin
      crossed <= 1'b0;
      crossed_after <= 1'b0;
      crossed_peak <= 1'b0;
      crossed_after_peak <= 1'b0;
      started <= 1'b0;
    end else begin
      crossed <= tick_valid && ((tick - boundary) < 32'h8000_0000);
      crossed_after <= tick_valid && ((tick - boundary_after) < 32'h8000_0000);
      crossed_peak <= tick_valid && catching && ((peak - boundary) < 32'h8000_0000);
      crossed_after_peak <= tick_valid && catching && ((peak - boundary_after) < 32'h8000_0000);
      started <= tick_valid && ((tick - symbol_start) < 32'h8000_0000);
    end
  end

  // next symbol length
  // The first cycle after the grid leaves its park moves the state on to the next symbol,
  // and the second loads the next boundary and that symbol's length.
  always_ff @(posedge clock) begin
    if (parked || advance) begin
      increment <= {1'b0, length} + {16'd0, fraction_carry} + (long_symbol ? {1'b0, extra} : 17'd0);
    end
  end

  always_ff @(posedge clock) begin
    if (parked) begin
      fraction <= park_fraction;
      long_index <= park_index;
    end else if (advance || !state_primed) begin
      fraction <= fraction_carry ? fraction_less : fraction_sum[6:0];
      long_index <= (long_index + 9'd1 == period) ? 9'd0 : long_index + 9'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (parked) begin
      bound_fraction <= park_fraction;
      bound_index <= park_index;
      after_fraction <= park_fraction;
      after_index <= park_index;
    end else if (advance) begin
      bound_fraction <= after_fraction;
      bound_index <= after_index;
      after_fraction <= fraction;
      after_index <= long_index;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n_q || parked) begin
      waiting <= 1'b1;
      state_primed <= 1'b0;
      primed <= 1'b0;
      symbol <= '0;
      stepped <= 1'b1;
    end else begin
      state_primed <= 1'b1;
      primed <= state_primed;
      stepped <= advance;
      if (step) begin
        waiting <= 1'b0;
        symbol <= waiting ? symbol_base : symbol + 9'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (parked) begin
      boundary <= park_boundary;
      boundary_after <= park_boundary;
      symbol_start <= park_boundary;
    end else if (advance) begin
      boundary <= boundary_after;
      boundary_after <= boundary_after + {15'd0, increment};
      symbol_start <= boundary;
    end
  end

  // A symbol that the grid entered at the end of a search, and that a search within 128 cycles of
  // that one leaves, is stepped over as well: its ticks all fall where they may be left unmarked,
  // and its word would crowd the store's slots while beats keep them busy.
  logic       reloaded;
  logic       landed;
  logic       left_landed;
  logic [7:0] since_search;
  logic       recent;

  always_ff @(posedge clock) begin
    if (!reset_n_q || !enable) begin
      reloaded <= 1'b0;
      landed <= 1'b0;
      left_landed <= 1'b0;
      since_search <= 8'hff;
    end else begin
      if (search_done) begin
        reloaded <= 1'b1;
      end else if (step) begin
        reloaded <= 1'b0;
      end
      if (step) begin
        landed <= waiting && reloaded;
        left_landed <= landed && !waiting;
      end
      if (search_start) begin
        since_search <= '0;
      end else if (since_search != 8'hff) begin
        since_search <= since_search + 8'd1;
      end
    end
  end

  assign recent = left_landed && (since_search < 8'd128);

  // A catch-up lasts from the search's start to the first cycle in the symbol that it enters.
  always_ff @(posedge clock) begin
    if (!reset_n_q || !enable) begin
      catching <= 1'b0;
    end else if (search_start) begin
      catching <= 1'b1;
    end else if (stepped && !waiting && !searching && !parked && primed) begin
      catching <= 1'b0;
    end
  end

  // catch-up search
  // The grid's search (grid_search) finds the symbol that contains the counter's value. The
  // grid asks from its search's start until the search is granted, and holds its state
  // meanwhile, as it does not step while it searches. The search starts
  // from the symbol after the one entered last, whose start is boundary, towards the farthest
  // value that the counter has shown since the catch-up began.
  logic       search_waiting;
  logic [8:0] search_first;
  logic       search_all;

  assign search_done = search_finish;
  assign search_request = search_start || search_waiting;
  assign search_cancel = !enable;
  assign search_length = length;
  assign search_remainder = remainder;
  assign search_extra = extra;
  assign search_period = period;
  assign search_boundary = boundary;
  assign search_target = ((tick - peak) < 32'h8000_0000) ? tick : peak;
  assign search_fraction_start = bound_fraction;
  assign search_index_start = bound_index;
  assign search_symbol_start = symbol;

  always_ff @(posedge clock) begin
    if (!reset_n_q || !enable) begin
      searching <= 1'b0;
      search_waiting <= 1'b0;
    end else begin
      if (search_start) begin
        searching <= 1'b1;
      end else if (search_finish) begin
        searching <= 1'b0;
      end
      search_waiting <= search_request && !search_grant;
    end
  end

  always_ff @(posedge clock) begin
    if (search_start) begin
      search_first <= recent ? symbol - 9'd1 : symbol;
    end
  end

  // every address is stepped over once the search has passed 511 symbols
  logic       early_all;

  always_comb begin
    early_all = search_active && (search_advance >= 10'd511) && !search_all;
  end

  // At the end of the search the grid reloads at the symbol found, which it enters by a
  // start. The symbols from the one entered before the search to the one before the symbol
  // found are stepped over; once they are 512 or more, every address is.
  always_ff @(posedge clock) begin
    if (!reset_n_q || !enable) begin
      reload <= '0;
      search_all <= 1'b0;
    end else if (search_done) begin
      reload <= 2'd2;
      search_all <= 1'b0;
    end else begin
      reload <= (reload == 2'd0) ? 2'd0 : reload - 2'd1;
      if (early_all) begin
        search_all <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!enable) begin
      park_boundary <= grid_start;
      park_fraction <= '0;
      park_index <= '0;
      symbol_base <= '0;
    end else if (search_done) begin
      park_boundary <= found_boundary;
      park_fraction <= found_fraction;
      park_index <= found_index;
      symbol_base <= found_symbol;
    end
  end

  // word hand-off
  // step_valid alone starts the grid, step_valid with step_write ends a symbol with its
  // marks, and step_write alone steps over the symbols from step_symbol to the one before
  // skip_end, or over every address with skip_all, which is also sent as soon as the search
  // has passed 511 symbols.
  always_ff @(posedge clock) begin
    if (!reset_n_q) begin
      step_valid <= 1'b0;
      step_write <= 1'b0;
      skip_all <= 1'b0;
    end else begin
      step_valid <= step && (waiting || !stepped);
      step_write <= (step && !waiting) || search_done || early_all;
      skip_all <= early_all || (search_done && search_all);
    end
  end

  always_ff @(posedge clock) begin
    if (step) begin
      step_symbol <= symbol;
    end else if (searching) begin
      step_symbol <= search_first;
    end
  end

  always_ff @(posedge clock) begin
    skip_end <= found_symbol;
  end

  assign in_symbol = enable && tick_valid && !waiting && !stepped && !crossed && started && !searching
                     && !parked;

endmodule
