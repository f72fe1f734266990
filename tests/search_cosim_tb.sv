// The shared catch-up search against a grid with a search of its own, cycle by cycle.
// One symbol timer of the mended sources with the shared search (grid_search, its other two grids idle) and
// the symbol timer of revision E0, which searches alone, take the same register writes, counter and writer
// idle. Random grids (L from 256 to 65,535, any R, E and N), a counter of one tick in 12 cycles with syncs
// forward by up to 2^32 ticks, back, in bursts and with the counter invalid now and then, grid re-enables
// and register reads. Every output of the two timers but the register read data, whose timing E0 changes,
// must agree in every cycle after the reset.
module search_cosim_tb;

  localparam logic [11:2] BASE = 10'h080 + 10'h040;
  localparam int T = 12;

  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic        register_write = 1'b0;
  logic        register_read = 1'b0;
  logic [11:2] register_address = '0;
  logic [31:0] register_write_data = '0;
  logic [31:0] tick = '0;
  logic        tick_valid = 1'b0;
  logic        writer_idle = 1'b1;

  always #1 clock = ~clock;

  // outputs of the reference timer (own search) and of the timer with the shared search
  logic [31:0] own_read_data;
  logic        own_grid_enable;
  logic        own_in_symbol;
  logic        own_step_valid;
  logic        own_step_write;
  logic [8:0]  own_step_symbol;
  logic        own_skip_all;
  logic [8:0]  own_skip_end;
  logic [31:0] shared_read_data;
  logic        shared_grid_enable;
  logic        shared_in_symbol;
  logic        shared_step_valid;
  logic        shared_step_write;
  logic [8:0]  shared_step_symbol;
  logic        shared_skip_all;
  logic [8:0]  shared_skip_end;

  symbol_timer_ref #(
    .VICTIM (1)
  ) u_own (
    .clock               (clock),
    .reset_n             (reset_n),
    .register_write      (register_write),
    .register_read       (register_read),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (own_read_data),
    .tick                (tick),
    .tick_valid          (tick_valid),
    .writer_idle         (writer_idle),
    .grid_enable         (own_grid_enable),
    .in_symbol           (own_in_symbol),
    .step_valid          (own_step_valid),
    .step_write          (own_step_write),
    .step_symbol         (own_step_symbol),
    .skip_all            (own_skip_all),
    .skip_end            (own_skip_end)
  );

  // the shared search's links, the timer on grid 1
  logic [2:0]       search_request;
  logic [2:0]       search_cancel;
  logic [2:0][15:0] search_length;
  logic [2:0][6:0]  search_remainder;
  logic [2:0][15:0] search_extra;
  logic [2:0][8:0]  search_period;
  logic [2:0][31:0] search_boundary;
  logic [2:0][31:0] search_target;
  logic [2:0][6:0]  search_fraction_start;
  logic [2:0][8:0]  search_index_start;
  logic [2:0][8:0]  search_symbol_start;
  logic [2:0]       search_grant;
  logic [2:0]       search_active;
  logic [2:0]       search_finish;
  logic [9:0]       search_advance;
  logic [8:0]       found_symbol;
  logic [31:0]      found_boundary;
  logic [6:0]       found_fraction;
  logic [8:0]       found_index;

  for (genvar g = 0; g < 3; g += 2) begin : g_idle
    assign search_request[g] = 1'b0;
    assign search_cancel[g] = 1'b1;
    assign search_length[g] = '0;
    assign search_remainder[g] = '0;
    assign search_extra[g] = '0;
    assign search_period[g] = '0;
    assign search_boundary[g] = '0;
    assign search_target[g] = '0;
    assign search_fraction_start[g] = '0;
    assign search_index_start[g] = '0;
    assign search_symbol_start[g] = '0;
  end

  symbol_timer #(
    .VICTIM (1)
  ) u_shared (
    .clock                 (clock),
    .reset_n               (reset_n),
    .register_write        (register_write),
    .register_read         (register_read),
    .register_address      (register_address),
    .register_write_data   (register_write_data),
    .register_read_data    (shared_read_data),
    .tick                  (tick),
    .tick_valid            (tick_valid),
    .writer_idle           (writer_idle),
    .grid_enable           (shared_grid_enable),
    .in_symbol             (shared_in_symbol),
    .step_valid            (shared_step_valid),
    .step_write            (shared_step_write),
    .step_symbol           (shared_step_symbol),
    .skip_all              (shared_skip_all),
    .skip_end              (shared_skip_end),
    .search_request        (search_request[1]),
    .search_cancel         (search_cancel[1]),
    .search_length         (search_length[1]),
    .search_remainder      (search_remainder[1]),
    .search_extra          (search_extra[1]),
    .search_period         (search_period[1]),
    .search_boundary       (search_boundary[1]),
    .search_target         (search_target[1]),
    .search_fraction_start (search_fraction_start[1]),
    .search_index_start    (search_index_start[1]),
    .search_symbol_start   (search_symbol_start[1]),
    .search_grant          (search_grant[1]),
    .search_active         (search_active[1]),
    .search_finish         (search_finish[1]),
    .search_advance        (search_advance),
    .found_symbol          (found_symbol),
    .found_boundary        (found_boundary),
    .found_fraction        (found_fraction),
    .found_index           (found_index)
  );

  grid_search #(
    .GRIDS (3)
  ) u_search (
    .clock          (clock),
    .reset_n        (reset_n),
    .request        (search_request),
    .cancel         (search_cancel),
    .length         (search_length),
    .remainder      (search_remainder),
    .extra          (search_extra),
    .period         (search_period),
    .boundary       (search_boundary),
    .target         (search_target),
    .bound_fraction (search_fraction_start),
    .bound_index    (search_index_start),
    .symbol         (search_symbol_start),
    .grant          (search_grant),
    .active         (search_active),
    .done           (search_finish),
    .advance        (search_advance),
    .found_symbol   (found_symbol),
    .found_boundary (found_boundary),
    .found_fraction (found_fraction),
    .found_index    (found_index)
  );

  // comparison, after each rising edge; the step symbol counts with a step, the end with a skip
  int     errors = 0;
  longint cycle = 0;
  int     searches = 0;
  int     all_skips = 0;

  always @(negedge clock) begin
    cycle++;
    if (reset_n) begin
      if ({own_grid_enable, own_in_symbol, own_step_valid, own_step_write, own_skip_all}
          !== {shared_grid_enable, shared_in_symbol, shared_step_valid, shared_step_write, shared_skip_all}
          || ((own_step_valid || own_step_write) && (own_step_symbol !== shared_step_symbol))
          || ((own_step_write && !own_step_valid) && (own_skip_end !== shared_skip_end))) begin
        errors++;
        if (errors < 10) begin
          $display("MISMATCH cycle %0d: own search: step %b/%b symbol %0d skip %b end %0d in_symbol %b; shared: step %b/%b symbol %0d skip %b end %0d in_symbol %b",
                   cycle, own_step_valid, own_step_write, own_step_symbol, own_skip_all, own_skip_end,
                   own_in_symbol, shared_step_valid, shared_step_write, shared_step_symbol, shared_skip_all,
                   shared_skip_end, shared_in_symbol);
        end
      end
      if (u_own.search_start) begin
        searches++;
      end
      if (own_skip_all) begin
        all_skips++;
      end
    end
  end

  task automatic write_register(input logic [11:2] address, input logic [31:0] data);
    @(posedge clock);
    #0.1;
    register_write = 1'b1;
    register_address = address;
    register_write_data = data;
    @(posedge clock);
    #0.1;
    register_write = 1'b0;
  endtask

  // a new grid, B0 near the counter or up to 2,000,000 ticks in the past
  task automatic configure();
    int length;
    int remainder;
    int extra;
    int period;
    case ($urandom % 4)
      0: length = 256 + $urandom % 16;
      1: length = 256 + $urandom % 600;
      2: length = 400 + $urandom % 9000;
      default: length = 256 + $urandom % 65000;
    endcase
    remainder = ($urandom % 3 == 0) ? 0 : $urandom % 125;
    extra = ($urandom % 3 == 0) ? 0 : $urandom % 300;
    case ($urandom % 4)
      0: period = 0;
      1: period = 1 + $urandom % 3;
      2: period = 7 + $urandom % 8;
      default: period = $urandom % 512;
    endcase
    write_register(BASE, 32'd0);
    write_register(BASE + 10'd2, {9'd0, remainder[6:0], length[15:0]});
    write_register(BASE + 10'd3, {7'd0, period[8:0], extra[15:0]});
    if ($urandom % 4 == 0) begin
      write_register(BASE + 10'd1, tick - ($urandom % 2000000));
    end else begin
      write_register(BASE + 10'd1, tick + ($urandom % 3000));
    end
    write_register(BASE, 32'd1);
  endtask

  int seed;
  int steps;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("steps=%d", steps)) begin
      steps = 400000;
    end
    void'($urandom(seed));
    repeat (5) @(posedge clock);
    #0.1;
    reset_n = 1'b1;
    configure();
    for (int step = 0; step < steps; step++) begin
      @(posedge clock);
      #0.1;
      if (step % T == 0 && tick_valid) begin
        tick = tick + 32'd1;
      end
      case ($urandom % 3000)
        0: begin
          tick = tick + ($urandom % 64);
          tick_valid = 1'b1;
        end
        1: begin
          tick = tick + ($urandom % 20000);
          tick_valid = 1'b1;
        end
        2: begin
          tick = tick + ($urandom % 2000000);
          tick_valid = 1'b1;
        end
        3: begin
          tick = tick + $urandom;
          tick_valid = 1'b1;
        end
        4: begin
          tick = tick - ($urandom % 5000);
          tick_valid = 1'b1;
        end
        5: begin
          tick_valid = 1'b0;
        end
        6: begin
          tick_valid = 1'b1;
        end
        7: begin
          // a burst of syncs a few cycles apart
          for (int sync = 0; sync < 1 + $urandom % 4; sync++) begin
            tick = tick + ($urandom % 300000);
            tick_valid = 1'b1;
            repeat (1 + $urandom % 100) @(posedge clock);
            #0.1;
          end
        end
        default: begin
        end
      endcase
      if (step % 1000 == 0) begin
        tick_valid = 1'b1;
      end
      writer_idle = ($urandom % 10) != 0;
      register_read = ($urandom % 50) == 0;
      register_address = BASE + 10'($urandom % 5);
      if ($urandom % 60000 == 0) begin
        configure();
      end
    end
    if (searches < 1000) begin
      errors++;
      $display("only %0d searches", searches);
    end
    $display("SEARCH COSIM %s: %0d mismatches, %0d searches, %0d of them past 511 symbols, %0d cycles",
             errors == 0 ? "PASS" : "FAIL", errors, searches, all_skips, cycle);
    $finish;
  end

endmodule
