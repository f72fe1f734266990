module grid_search #(
  parameter int GRIDS = 3
) (
  input  logic                  clock,
  input  logic                  reset_n,

  // requests and the state of each grid at its request
  input  logic [GRIDS-1:0]      request,
  input  logic [GRIDS-1:0]      cancel,
  input  logic [GRIDS-1:0][15:0] length,
  input  logic [GRIDS-1:0][6:0]  remainder,
  input  logic [GRIDS-1:0][15:0] extra,
  input  logic [GRIDS-1:0][8:0]  period,
  input  logic [GRIDS-1:0][31:0] boundary,
  input  logic [GRIDS-1:0][31:0] target,
  input  logic [GRIDS-1:0][6:0]  bound_fraction,
  input  logic [GRIDS-1:0][8:0]  bound_index,
  input  logic [GRIDS-1:0][8:0]  symbol,

  output logic [GRIDS-1:0]      grant,
  output logic [GRIDS-1:0]      active,
  output logic [GRIDS-1:0]      done,
  output logic [9:0]            advance,
  output logic [8:0]            found_symbol,
  output logic [31:0]           found_boundary,
  output logic [6:0]            found_fraction,
  output logic [8:0]            found_index
);

  // A search serves its grids in turn, the lowest requesting grid first. It finds the last
  // symbol whose start is at or before the counter's value when the search is granted,
  // starting from the symbol after the one that the grid entered last, whose start is
  // boundary and has passed: strides of 2^m symbols, doubled while they fit and then halved
  // down to one, one test a cycle. A stride holds its ticks without the carries,
  // X = 2^m L + floor(2^m R / 125) + E floor(2^m / N), and the residues stride_fraction =
  // 2^m R mod 125 and stride_index = 2^m mod N, with their room below 125 and N; the carries
  // of the accumulator and of the long-symbol index follow from the search's own state and
  // only add E and one to the stride in the test's one subtraction. Halving takes the carries
  // of the doubling back from a stack. The remaining distance, gap, shrinks by each stride
  // that fits, so the start of the symbol found is target less the gap that is left.

  logic reset_n_q;

  always_ff @(posedge clock) begin
    reset_n_q <= reset_n;
  end

  logic [GRIDS-1:0] owner;
  logic             searching;
  logic             search_finish;
  logic             start;
  logic             free;
  logic             owner_cancel;

  // the grid granted in this cycle
  always_comb begin
    owner_cancel = |(owner & cancel);
    free = !searching || search_finish || owner_cancel;
    grant = '0;
    for (int g = GRIDS - 1; g >= 0; g--) begin
      if (request[g] && !cancel[g]) begin
        grant = '0;
        grant[g] = free;
      end
    end
    start = |grant;
  end

  // the granted grid's settings and state, selected at the grant and then held
  logic [15:0] length_in;
  logic [6:0]  remainder_in;
  logic [15:0] extra_in;
  logic [8:0]  period_in;
  logic [31:0] boundary_in;
  logic [31:0] target_in;
  logic [6:0]  fraction_in;
  logic [8:0]  index_in;
  logic [8:0]  symbol_in;

  always_comb begin
    length_in = '0;
    remainder_in = '0;
    extra_in = '0;
    period_in = '0;
    boundary_in = '0;
    target_in = '0;
    fraction_in = '0;
    index_in = '0;
    symbol_in = '0;
    for (int g = 0; g < GRIDS; g++) begin
      length_in = length_in | (length[g] & {16{grant[g]}});
      remainder_in = remainder_in | (remainder[g] & {7{grant[g]}});
      extra_in = extra_in | (extra[g] & {16{grant[g]}});
      period_in = period_in | (period[g] & {9{grant[g]}});
      boundary_in = boundary_in | (boundary[g] & {32{grant[g]}});
      target_in = target_in | (target[g] & {32{grant[g]}});
      fraction_in = fraction_in | (bound_fraction[g] & {7{grant[g]}});
      index_in = index_in | (bound_index[g] & {9{grant[g]}});
      symbol_in = symbol_in | (symbol[g] & {9{grant[g]}});
    end
  end

  logic [15:0] extra_q;
  logic [8:0]  period_q;

  always_ff @(posedge clock) begin
    if (start) begin
      extra_q <= extra_in;
      period_q <= period_in;
    end
  end

  logic [32:0] stride;
  logic [6:0]  stride_fraction;
  logic [8:0]  stride_index;
  logic [6:0]  fraction_room;
  logic [8:0]  index_room;
  logic [4:0]  stride_log;
  logic        search_up;
  logic [24:0] stack_fraction;
  logic [24:0] stack_index;
  logic [31:0] gap;
  logic [31:0] target_q;
  logic [6:0]  search_fraction;
  logic [8:0]  search_index;
  logic [9:0]  search_advance;
  logic [8:0]  search_symbol;

  logic        period_zero;
  logic        step_fraction_carry;
  logic [6:0]  step_fraction;
  logic        step_index_carry;
  logic        step_index_wrap;
  logic [8:0]  step_index;
  logic [34:0] difference;
  logic        fits;
  logic [31:0] gap_step;
  logic [7:0]  double_fraction_sum;
  logic        double_fraction_carry;
  logic [9:0]  double_index_sum;
  logic        double_index_carry;
  logic [32:0] stride_double;
  logic [6:0]  fraction_double;
  logic [8:0]  index_double;
  logic [32:0] stride_half;
  logic [6:0]  fraction_half;
  logic [8:0]  index_half;
  logic [7:0]  fraction_half_sum;
  logic [9:0]  index_half_sum;
  logic [33:0] stride_half_sum;
  logic [9:0]  stride_count;
  logic [8:0]  symbol_step;
  logic        take_double;
  logic        testing;

  always_comb begin
    testing = searching && !search_finish && !owner_cancel;
    period_zero = period_q == 9'd0;
    // carries of one stride from the search's state
    step_fraction_carry = search_fraction >= fraction_room;
    step_fraction = step_fraction_carry ? search_fraction - fraction_room : search_fraction + stride_fraction;
    step_index_carry = !period_zero && ((search_index == 9'd0) ? (stride_index != 9'd0)
                                                               : (search_index > index_room));
    step_index_wrap = search_index >= index_room;
    step_index = period_zero ? 9'd0 : (step_index_wrap ? search_index - index_room : search_index + stride_index);
    // the test: the gap less the stride, E when the long-symbol index carries, and the
    // accumulator's carry; the stride fits when that is not negative
    difference = {3'd0, gap} - {2'd0, stride} - (step_index_carry ? {19'd0, extra_q} : 35'd0)
                 - {34'd0, step_fraction_carry};
    fits = !difference[34];
    gap_step = difference[31:0];
    // the stride doubled, which only the up phase uses
    double_fraction_carry = stride_fraction >= 7'd63;
    double_fraction_sum = {stride_fraction, 1'b0};
    fraction_double = double_fraction_carry ? double_fraction_sum[6:0] - 7'd125 : double_fraction_sum[6:0];
    double_index_carry = !period_zero && ({1'b0, stride_index, 1'b0} >= {2'd0, period_q});
    double_index_sum = {stride_index, 1'b0};
    index_double = double_index_carry ? double_index_sum[8:0] - period_q : double_index_sum[8:0];
    stride_double = {stride[31:0], 1'b0} + (double_index_carry ? {17'd0, extra_q} : 33'd0)
                    + {32'd0, double_fraction_carry};
    // the stride halved, with the carries of its doubling
    fraction_half_sum = {1'b0, stride_fraction} + (stack_fraction[0] ? 8'd125 : 8'd0);
    fraction_half = fraction_half_sum[7:1];
    index_half_sum = {1'b0, stride_index} + (stack_index[0] ? {1'b0, period_q} : 10'd0);
    index_half = index_half_sum[9:1];
    stride_half_sum = {1'b0, stride} - (stack_index[0] ? {18'd0, extra_q} : 34'd0) - {33'd0, stack_fraction[0]};
    stride_half = stride_half_sum[33:1];
    // symbols passed by the stride, held at 1023, and their count modulo 512
    stride_count = (stride_log >= 5'd10) ? 10'd1023 : (10'd1 << stride_log);
    symbol_step = (stride_log >= 5'd9) ? 9'd0 : stride_count[8:0];
    take_double = search_up && fits;
  end

  // The last test is that of a stride of one symbol after a failed test, and the search is
  // done in the cycle after it, from the registered state.
  logic search_last;

  assign search_last = testing && !take_double && (stride_log == 5'd0);

  always_ff @(posedge clock) begin
    if (!reset_n_q) begin
      searching <= 1'b0;
      search_finish <= 1'b0;
      owner <= '0;
    end else begin
      search_finish <= search_last;
      if (start) begin
        searching <= 1'b1;
        owner <= grant;
      end else if (search_finish || owner_cancel) begin
        searching <= 1'b0;
        owner <= '0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (start) begin
      stride <= {17'd0, length_in} + ((period_in == 9'd1) ? {17'd0, extra_in} : 33'd0);
      stride_fraction <= remainder_in;
      stride_index <= (period_in == 9'd1) ? 9'd0 : 9'd1;
      fraction_room <= 7'd125 - remainder_in;
      index_room <= (period_in == 9'd1) ? period_in : period_in - 9'd1;
    end else if (testing) begin
      if (take_double) begin
        stride <= stride_double;
        stride_fraction <= fraction_double;
        stride_index <= index_double;
        fraction_room <= 7'd125 - fraction_double;
        index_room <= period_q - index_double;
      end else begin
        stride <= stride_half;
        stride_fraction <= fraction_half;
        stride_index <= index_half;
        fraction_room <= 7'd125 - fraction_half;
        index_room <= period_q - index_half;
      end
    end
  end

  // The gap, the symbols passed and the symbol number follow each test that fits.
  always_ff @(posedge clock) begin
    if (start) begin
      search_up <= 1'b1;
      stride_log <= '0;
      search_fraction <= fraction_in;
      search_index <= index_in;
      target_q <= target_in;
      gap <= target_in - boundary_in;
      search_advance <= '0;
      search_symbol <= symbol_in + 9'd1;
    end else if (testing) begin
      if (fits) begin
        search_fraction <= step_fraction;
        search_index <= step_index;
        gap <= gap_step;
        search_advance <= ({1'b0, search_advance} + {1'b0, stride_count} > 11'd1023) ? 10'd1023
                          : search_advance + stride_count;
        search_symbol <= search_symbol + symbol_step;
      end
      if (take_double) begin
        stride_log <= stride_log + 5'd1;
        stack_fraction <= {stack_fraction[23:0], double_fraction_carry};
        stack_index <= {stack_index[23:0], double_index_carry};
      end else if (stride_log != 5'd0) begin
        search_up <= 1'b0;
        stride_log <= stride_log - 5'd1;
        stack_fraction <= {1'b0, stack_fraction[24:1]};
        stack_index <= {1'b0, stack_index[24:1]};
      end
    end
  end

  assign active = owner & {GRIDS{searching}};
  assign done = owner & {GRIDS{search_finish}};
  assign advance = search_advance;
  assign found_symbol = search_symbol;
  assign found_boundary = target_q - gap;
  assign found_fraction = search_fraction;
  assign found_index = search_index;

endmodule
