module mudanjiang_idc_tb;

  localparam int LANES = idc_pkg::LANES;
  localparam int DATA_WIDTH = 8 * LANES;
  localparam int TUSER_WIDTH = 11 + 5 * LANES;
  localparam int TIMELINES = 8;
  localparam int LATENCY = 7;
  localparam int CYCLES_PER_TICK = 12;
  localparam int SETTLE_CYCLES = 32;
  localparam int RECORDS = 4096;
  localparam int BURST_BEATS = 3;
  localparam int RESET_GRACE = 3;
  localparam int READY_FALL = 2;
  localparam int LOAD_CYCLES = 11;
  localparam int CELLULAR_ARRIVAL = 24;
  localparam int CONNECTIVITY_ARRIVAL = 36;
  localparam int CONNECTIVITY_CROSSING = 22;
  localparam int CLEAR_MAX = 264;
  localparam int TEST_MODE_CLEAR = 258;
  localparam real CONNECTIVITY_PERIOD_NS = 2.083333;
  localparam real RING_PERIOD_NS = 10.0;
  localparam longint WATCHDOG_CYCLES = 400_000;
  localparam int WINDOW_SLOTS = 256;
  localparam int SCHEDULE_SLOTS = 512;
  localparam int SYMBOL_SLOTS = 1024;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_WINDOW = 8'h02;
  localparam logic [7:0] OP_SYNC = 8'h03;
  localparam logic [7:0] OP_SYNC_AT = 8'h04;
  localparam logic [7:0] OP_WAIT_TICK = 8'h05;
  localparam logic [7:0] OP_SYMBOL = 8'h06;
  localparam logic [7:0] OP_READ = 8'h07;

  // clocks and resets

  real core_period_ns;
  bit  connectivity_running;
  logic core_clk;
  logic connectivity_clk;
  logic ring_clk;
  logic core_reset_n;
  logic connectivity_reset_n;
  logic ring_reset_n;

  initial begin
    core_period_ns = 0.678168;
    if ($value$plusargs("period_ns=%f", core_period_ns))
      $display("core period %.6f ns", core_period_ns);
    core_clk = 1'b0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    connectivity_running = 1'b1;
    connectivity_clk = 1'b0;
    #0.37;
    forever begin
      #(CONNECTIVITY_PERIOD_NS / 2.0);
      connectivity_clk = connectivity_running ? ~connectivity_clk : 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1.13;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // design

  logic                   llr_in_tvalid;
  logic                   llr_in_tready;
  logic [DATA_WIDTH-1:0]  llr_in_tdata;
  logic [TUSER_WIDTH-1:0] llr_in_tuser;
  logic                   llr_out_tvalid;
  logic [DATA_WIDTH-1:0]  llr_out_tdata;
  logic [TUSER_WIDTH-1:0] llr_out_tuser;
  logic [3:0]             cellular_schedule_valid;
  logic [3:0]             cellular_schedule_ready;
  logic [255:0]           cellular_schedule_data;
  logic [3:0]             connectivity_schedule_valid;
  logic [3:0]             connectivity_schedule_ready;
  logic [255:0]           connectivity_schedule_data;
  logic                   time_sync_valid;
  logic [31:0]            time_sync_tick;
  logic [3:0]             blank_gate;
  logic                   ring_in_valid;
  logic [49:0]            ring_in_flit;
  logic                   ring_out_valid;
  logic [49:0]            ring_out_flit;
  logic                   scan_enable;
  logic                   scan_mode;
  logic [18:0]            scan_in;
  logic [18:0]            scan_out;

  // The resets and scan_mode reach the design through processes of their own, because the simulator leaves
  // the synchronizer bypass (a raw reset and scan_mode) stale when only a class task writes its inputs.
  logic dut_core_reset_n;
  logic dut_connectivity_reset_n;
  logic dut_ring_reset_n;
  logic dut_scan_mode;

  initial begin
    dut_core_reset_n = 1'b0;
    dut_connectivity_reset_n = 1'b0;
    dut_ring_reset_n = 1'b0;
    dut_scan_mode = 1'b0;
  end

  always @(posedge core_reset_n or negedge core_reset_n) dut_core_reset_n = core_reset_n;
  always @(posedge connectivity_reset_n or negedge connectivity_reset_n) dut_connectivity_reset_n = connectivity_reset_n;
  always @(posedge ring_reset_n or negedge ring_reset_n) dut_ring_reset_n = ring_reset_n;
  always @(posedge scan_mode or negedge scan_mode) dut_scan_mode = scan_mode;

  mudanjiang_idc dut (
    .core_clk                    (core_clk),
    .core_reset_n                (dut_core_reset_n),
    .connectivity_clk            (connectivity_clk),
    .connectivity_reset_n        (dut_connectivity_reset_n),
    .ring_clk                    (ring_clk),
    .ring_reset_n                (dut_ring_reset_n),
    .llr_in_tvalid               (llr_in_tvalid),
    .llr_in_tready               (llr_in_tready),
    .llr_in_tdata                (llr_in_tdata),
    .llr_in_tuser                (llr_in_tuser),
    .llr_out_tvalid              (llr_out_tvalid),
    .llr_out_tdata               (llr_out_tdata),
    .llr_out_tuser               (llr_out_tuser),
    .cellular_schedule_valid     (cellular_schedule_valid),
    .cellular_schedule_ready     (cellular_schedule_ready),
    .cellular_schedule_data      (cellular_schedule_data),
    .connectivity_schedule_valid (connectivity_schedule_valid),
    .connectivity_schedule_ready (connectivity_schedule_ready),
    .connectivity_schedule_data  (connectivity_schedule_data),
    .time_sync_valid             (time_sync_valid),
    .time_sync_tick              (time_sync_tick),
    .blank_gate                  (blank_gate),
    .ring_in_valid               (ring_in_valid),
    .ring_in_flit                (ring_in_flit),
    .ring_out_valid              (ring_out_valid),
    .ring_out_flit               (ring_out_flit),
    .scan_enable                 (scan_enable),
    .scan_mode                   (dut_scan_mode),
    .scan_in                     (scan_in),
    .scan_out                    (scan_out)
  );

  ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .core_reset_n   (core_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_flit   (ring_in_flit),
    .ring_out_valid (ring_out_valid),
    .ring_out_flit  (ring_out_flit)
  );

  // bookkeeping

  // loop bounds held in variables, so that the simulator keeps the loops rolled
  int          lane_count;
  int          timeline_count;
  string       test_name;
  bit          trace_on;
  int          errors;
  longint      core_edge;
  longint      core_reset_age;
  longint      connectivity_edge;
  longint      connectivity_reset_age;
  logic [63:0] random_state;
  bit          checks_on;

  initial begin
    lane_count = LANES;
    trace_on = $test$plusargs("trace");
    timeline_count = TIMELINES;
    errors = 0;
    core_edge = 0;
    core_reset_age = 0;
    connectivity_edge = 0;
    connectivity_reset_age = 0;
    checks_on = 1'b0;
  end

  always @(posedge core_clk) begin
    core_edge <= core_edge + 1;
    core_reset_age <= core_reset_n ? 0 : core_reset_age + 1;
  end

  always @(posedge connectivity_clk) begin
    connectivity_edge <= connectivity_edge + 1;
    connectivity_reset_age <= connectivity_reset_n ? 0 : connectivity_reset_age + 1;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR %0t cycle %0d: %s", $realtime, core_edge, text);
  endfunction

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int below(int limit);
    logic [63:0] value;
    value = next_random();
    return int'(value[62:31] % 32'(limit));
  endfunction

  function automatic bit reached(logic [31:0] t, logic [31:0] reference);
    logic [31:0] difference;
    difference = t - reference;
    return !difference[31];
  endfunction

  function automatic bit active(logic [31:0] start, logic [31:0] finish, logic [31:0] t);
    if (finish >= start)
      return t >= start && t < finish;
    return t >= start || t < finish;
  endfunction

  // sample counter, as the ports show it

  bit          counter_valid;
  bit          counter_first;
  logic [31:0] counter_value;
  int          counter_phase;
  bit          counter_pending;
  logic [31:0] counter_pending_tick;
  bit          core_reset_fell;
  longint      core_assert_edge;
  longint      core_release_edge;
  bit          clearing;

  bit          sync_request;
  logic [31:0] sync_request_tick;
  bit          sync_at_armed;
  logic [31:0] sync_at_tick;
  logic [31:0] sync_at_new;
  bit          sync_modem_request;

  bit          modem_running;
  longint      modem_base_cycle;
  logic [31:0] modem_base_tick;

  initial begin
    counter_valid = 1'b0;
    counter_first = 1'b0;
    counter_value = 32'h0;
    counter_phase = 0;
    counter_pending = 1'b0;
    counter_pending_tick = 32'h0;
    core_reset_fell = 1'b0;
    core_assert_edge = 0;
    core_release_edge = 0;
    clearing = 1'b0;
    sync_request = 1'b0;
    sync_request_tick = 32'h0;
    sync_at_armed = 1'b0;
    sync_at_tick = 32'h0;
    sync_at_new = 32'h0;
    sync_modem_request = 1'b0;
    modem_running = 1'b0;
    modem_base_cycle = 0;
    modem_base_tick = 32'h0;
  end

  function automatic logic [31:0] modem_tick(longint cycle);
    return modem_base_tick + 32'((cycle - modem_base_cycle) / CYCLES_PER_TICK);
  endfunction

  function automatic int modem_phase(longint cycle);
    return int'((cycle - modem_base_cycle) % CYCLES_PER_TICK);
  endfunction

  // cycle in which the running counter first shows a tick
  function automatic longint cycle_of_tick(longint now, logic [31:0] tick);
    return now + CYCLES_PER_TICK * longint'(tick - counter_value) - counter_phase;
  endfunction

  // windows held for the gates

  typedef struct {
    logic [31:0] start;
    logic [31:0] finish;
    logic [3:0]  power_class;
    logic [3:0]  group;
    longint      accepted;
    longint      ready_at;
    bit          maybe;
  } window_t;

  // fixed rings rather than arrays of queues, which the simulator mishandles
  window_t     window_store[TIMELINES][WINDOW_SLOTS];
  int          window_head[TIMELINES];
  int          window_total[TIMELINES];
  logic [63:0] schedule_store[TIMELINES][SCHEDULE_SLOTS];
  int          schedule_head[TIMELINES];
  int          schedule_total[TIMELINES];
  int          accepted_count[TIMELINES];
  logic [7:0]  gate_enable[4];
  logic [3:0]  gate_class_min[4];
  bit          gate_settled;
  bit          gate_definite[4];
  bit          gate_possible[4];
  int          gate_checks;
  int          gate_rises;

  initial begin
    foreach (accepted_count[i]) begin
      accepted_count[i] = 0;
      window_head[i] = 0;
      window_total[i] = 0;
      schedule_head[i] = 0;
      schedule_total[i] = 0;
    end
    foreach (gate_enable[v]) begin
      gate_enable[v] = 8'h0;
      gate_class_min[v] = 4'h0;
      gate_definite[v] = 1'b0;
      gate_possible[v] = 1'b0;
    end
    gate_settled = 1'b1;
    gate_checks = 0;
    gate_rises = 0;
  end

  function automatic int held_slot(int timeline, int index);
    return (window_head[timeline] + index) % WINDOW_SLOTS;
  endfunction

  function automatic void drop_window(int timeline);
    window_head[timeline] = (window_head[timeline] + 1) % WINDOW_SLOTS;
    window_total[timeline]--;
  endfunction

  function automatic void push_schedule(int timeline, logic [63:0] value);
    if (schedule_total[timeline] >= SCHEDULE_SLOTS) begin
      fail("schedule queue overflow");
      return;
    end
    schedule_store[timeline][(schedule_head[timeline] + schedule_total[timeline]) % SCHEDULE_SLOTS] = value;
    schedule_total[timeline]++;
  endfunction

  function automatic void drop_schedule(int timeline);
    schedule_head[timeline] = (schedule_head[timeline] + 1) % SCHEDULE_SLOTS;
    schedule_total[timeline]--;
  endfunction

  function automatic void accept_window(int timeline, logic [63:0] entry, longint when);
    window_t window;
    window.start = entry[31:0];
    window.finish = entry[31:0] + {12'h0, entry[51:32]} + (timeline >= 4 ? 32'd1 : 32'd0);
    window.power_class = entry[55:52];
    window.group = entry[59:56];
    window.accepted = when;
    window.maybe = 1'b0;
    if (window_total[timeline] < 2)
      window.ready_at = when + (timeline >= 4 ? CONNECTIVITY_ARRIVAL : CELLULAR_ARRIVAL);
    else
      window.ready_at = NEVER;
    if (window_total[timeline] >= WINDOW_SLOTS) begin
      fail("window scoreboard overflow");
      return;
    end
    window_store[timeline][held_slot(timeline, window_total[timeline])] = window;
    window_total[timeline]++;
    if (trace_on)
      $display("cycle %0d: timeline %0d takes window %h to %h, class %0d", when, timeline, window.start, window.finish, window.power_class);
    accepted_count[timeline]++;
  endfunction

  function automatic void retire_windows(longint now);
    int retired;
    longint arrival;
    for (int i = 0; i < timeline_count; i++) begin
      retired = 0;
      while (window_total[i] > 0 && reached(counter_value, window_store[i][held_slot(i, 0)].finish)) begin
        drop_window(i);
        retired++;
      end
      if (retired > 0) begin
        for (int index = 0; index < 2 && index < window_total[i]; index++) begin
          if (index + retired >= 2) begin
            arrival = window_store[i][held_slot(i, index)].accepted + (i >= 4 ? CONNECTIVITY_ARRIVAL : CELLULAR_ARRIVAL);
            window_store[i][held_slot(i, index)].ready_at = arrival > now + LOAD_CYCLES * (index + retired - 1)
                                         ? arrival : now + LOAD_CYCLES * (index + retired - 1);
          end
        end
      end
    end
  endfunction

  function automatic void predict_gates(longint now);
    bit doubtful;
    int limit;
    for (int v = 0; v < 4; v++) begin
      gate_definite[v] = 1'b0;
      gate_possible[v] = 1'b0;
      if (!counter_valid)
        continue;
      if (!gate_settled) begin
        gate_possible[v] = 1'b1;
        continue;
      end
      for (int i = 0; i < timeline_count; i++) begin
        if (!gate_enable[v][i])
          continue;
        doubtful = 1'b0;
        for (int index = 0; index < 2 && index < window_total[i]; index++)
          doubtful |= window_store[i][held_slot(i, index)].maybe;
        limit = doubtful ? 4 : 2;
        for (int index = 0; index < limit && index < window_total[i]; index++) begin
          if (window_store[i][held_slot(i, index)].power_class < gate_class_min[v])
            continue;
          if (!active(window_store[i][held_slot(i, index)].start, window_store[i][held_slot(i, index)].finish, counter_value))
            continue;
          if (!doubtful && index < 2 && now >= window_store[i][held_slot(i, index)].ready_at)
            gate_definite[v] = 1'b1;
          else
            gate_possible[v] = 1'b1;
        end
      end
      gate_possible[v] |= gate_definite[v];
    end
  endfunction

  // mask stores and symbols, as the look-up sees them

  typedef struct {
    int          victim;
    int          symbol;
    logic [31:0] finish;
    int          extra;
    bit          stream;
    logic [63:0] mask;
    logic [31:0] scales;
    longint      ready_at;
  } symbol_t;

  logic [63:0] store_mask[3][512];
  logic [31:0] store_scales[3][512];
  bit          grid_on[3];
  bit          grid_changing[3];
  symbol_t     waiting_store[3][SYMBOL_SLOTS];
  int          waiting_head[3];
  int          waiting_total[3];
  symbol_t     symbol_settle[$];
  symbol_t     ready_store[3][SYMBOL_SLOTS];
  int          ready_total[3];
  symbol_t     symbol_fresh[$];
  int          symbols_expected;
  int          symbols_done;

  function automatic void clear_stores();
    for (int v = 0; v < 3; v++) begin
      for (int a = 0; a < 512; a++) begin
        store_mask[v][a] = 64'h0;
        store_scales[v][a] = 32'h40404040;
      end
      grid_on[v] = 1'b0;
      grid_changing[v] = 1'b0;
    end
  endfunction

  function automatic void push_waiting(symbol_t symbol);
    int victim;
    victim = symbol.victim;
    if (waiting_total[victim] >= SYMBOL_SLOTS) begin
      fail("symbol list overflow");
      return;
    end
    waiting_store[victim][(waiting_head[victim] + waiting_total[victim]) % SYMBOL_SLOTS] = symbol;
    waiting_total[victim]++;
  endfunction

  function automatic symbol_t next_waiting(int victim);
    return waiting_store[victim][waiting_head[victim]];
  endfunction

  function automatic void push_ready(symbol_t symbol);
    int victim;
    victim = symbol.victim;
    ready_store[victim][ready_total[victim] % SYMBOL_SLOTS] = symbol;
    ready_total[victim]++;
  endfunction

  // a final symbol of a victim, counted back from the newest
  function automatic symbol_t recent_ready(int victim, int back);
    return ready_store[victim][(ready_total[victim] - 1 - back) % SYMBOL_SLOTS];
  endfunction

  initial begin
    for (int v = 0; v < 3; v++) begin
      waiting_head[v] = 0;
      waiting_total[v] = 0;
      ready_total[v] = 0;
    end
    clear_stores();
    symbols_expected = 0;
    symbols_done = 0;
  end

  function automatic void follow_symbols(longint now);
    symbol_t symbol;
    for (int v = 0; v < 3; v++) begin
      while (counter_valid && grid_on[v] && waiting_total[v] > 0 && reached(counter_value, next_waiting(v).finish)) begin
        symbol = next_waiting(v);
        waiting_head[v] = (waiting_head[v] + 1) % SYMBOL_SLOTS;
        waiting_total[v]--;
        symbol.ready_at = now + SETTLE_CYCLES + symbol.extra;
        if (trace_on)
          $display("cycle %0d: victim %0d symbol %0d ends at %h, tick %h, final at %0d",
                   now, v, symbol.symbol, symbol.finish, counter_value, symbol.ready_at);
        symbol_settle.push_back(symbol);
      end
    end
    for (int index = 0; index < symbol_settle.size(); ) begin
      if (now >= symbol_settle[index].ready_at) begin
        symbol = symbol_settle[index];
        store_mask[symbol.victim][symbol.symbol % 512] = symbol.mask;
        store_scales[symbol.victim][symbol.symbol % 512] = symbol.scales;
        push_ready(symbol);
        symbol_fresh.push_back(symbol);
        symbols_done++;
        symbol_settle.delete(index);
      end else begin
        index++;
      end
    end
  endfunction

  function automatic logic signed [7:0] lane_result(logic [1:0] code, logic signed [7:0] x, logic [7:0] scale);
    logic signed [17:0] product;
    logic [17:0] magnitude;
    logic [17:0] rounded;
    if (code == 2'd0)
      return x;
    if (code != 2'd1)
      return 8'sd0;
    product = x * $signed({1'b0, scale});
    magnitude = product < 0 ? 18'(-product) : 18'(product);
    rounded = (magnitude + 18'd32) >> 6;
    if (rounded > 18'd127)
      rounded = 18'd127;
    return product < 0 ? -8'(rounded) : 8'(rounded);
  endfunction

  function automatic logic [DATA_WIDTH-1:0] expected_llrs(logic [DATA_WIDTH-1:0] data, logic [TUSER_WIDTH-1:0] user);
    logic [DATA_WIDTH-1:0] result;
    int victim;
    int address;
    int subband;
    logic [1:0] code;
    logic [7:0] scale;
    victim = int'(user[1:0]);
    address = int'(user[10:2]);
    for (int lane = 0; lane < lane_count; lane++) begin
      subband = int'(user[11 + 5 * lane +: 5]);
      if (victim == 3 || !grid_on[victim]) begin
        code = 2'd0;
        scale = 8'h40;
      end else begin
        code = store_mask[victim][address][2 * subband +: 2];
        scale = store_scales[victim][address][8 * (subband / 8) +: 8];
      end
      result[8 * lane +: 8] = lane_result(code, data[8 * lane +: 8], scale);
    end
    return result;
  endfunction

  // llr beats

  typedef struct {
    logic [DATA_WIDTH-1:0]  data;
    logic [TUSER_WIDTH-1:0] user;
  } beat_t;

  typedef struct {
    longint                 sampled;
    logic [DATA_WIDTH-1:0]  input_data;
    logic [DATA_WIDTH-1:0]  data;
    logic [TUSER_WIDTH-1:0] user;
    bit                     droppable;
  } flight_t;

  beat_t                  llr_queue[$];
  flight_t                llr_flight[$];
  bit                     llr_ready_seen;
  bit                     have_last_out;
  logic [DATA_WIDTH-1:0]  last_out_data;
  logic [TUSER_WIDTH-1:0] last_out_user;
  longint                 beats_in;
  longint                 beats_out;
  int                     latency_min;
  int                     latency_max;
  bit                     ready_rise_pending;
  longint                 ready_rise_cycles;
  bit                     measuring;
  longint                 measure_first;
  longint                 measure_last;
  longint                 measure_beats;
  real                    measure_start_ns;
  real                    measure_end_ns;
  bit [3:0]               cellular_ready_seen;
  bit [3:0]               connectivity_ready_seen;
  bit [3:0]               cellular_rise_pending;

  initial begin
    llr_ready_seen = 1'b0;
    have_last_out = 1'b0;
    beats_in = 0;
    beats_out = 0;
    latency_min = 1000;
    latency_max = 0;
    ready_rise_pending = 1'b0;
    ready_rise_cycles = 0;
    measuring = 1'b0;
    measure_first = -1;
    measure_last = -1;
    measure_beats = 0;
    measure_start_ns = 0.0;
    measure_end_ns = 0.0;
    cellular_ready_seen = 4'h0;
    connectivity_ready_seen = 4'h0;
    cellular_rise_pending = 4'h0;
  end

  // core side: one step per cycle, at the falling edge

  initial begin
    llr_in_tvalid = 1'b0;
    llr_in_tdata = '0;
    llr_in_tuser = '0;
    cellular_schedule_valid = 4'h0;
    cellular_schedule_data = '0;
    time_sync_valid = 1'b0;
    time_sync_tick = 32'h0;
    scan_enable = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  always @(negedge core_clk) core_step();

  function automatic void core_step();
    longint now;
    bit     in_reset;
    bit     settled_reset;
    flight_t flight;
    now = core_edge;
    in_reset = !core_reset_n || core_reset_fell;
    core_reset_fell = 1'b0;
    settled_reset = !core_reset_n && core_reset_age >= RESET_GRACE;

    // counter in this cycle
    counter_first = 1'b0;
    if (in_reset) begin
      counter_valid = 1'b0;
      counter_pending = 1'b0;
    end else begin
      if (counter_pending) begin
        counter_value = counter_pending_tick;
        counter_phase = 0;
        counter_valid = 1'b1;
        counter_pending = 1'b0;
        counter_first = 1'b1;
      end else if (counter_valid) begin
        counter_phase++;
        if (counter_phase == CYCLES_PER_TICK) begin
          counter_phase = 0;
          counter_value++;
          counter_first = 1'b1;
        end
      end
      if (time_sync_valid) begin
        counter_pending = 1'b1;
        counter_pending_tick = time_sync_tick;
      end
    end

    // transfers at the last edge
    if (llr_in_tvalid && llr_ready_seen) begin
      if (core_reset_age > READY_FALL)
        fail("llr beat accepted in core reset");
      flight.sampled = now;
      flight.user = llr_in_tuser;
      flight.data = expected_llrs(llr_in_tdata, llr_in_tuser);
      flight.input_data = llr_in_tdata;
      flight.droppable = core_reset_age > 0;
      if (core_reset_age == 0)
        llr_flight.push_back(flight);
      beats_in++;
      if (llr_queue.size() > 0)
        llr_queue.delete(0);
    end
    for (int p = 0; p < 4; p++) begin
      if (cellular_schedule_valid[p] && cellular_ready_seen[p]) begin
        if (core_reset_age > READY_FALL)
          fail($sformatf("cellular entry accepted on port %0d in core reset", p));
        if (core_reset_age == 0)
          accept_window(p, cellular_schedule_data[64 * p +: 64], now);
        drop_schedule(p);
      end
    end

    if (!checks_on) begin
      llr_ready_seen = llr_in_tready;
      cellular_ready_seen = cellular_schedule_ready;
      drive_core(now);
      return;
    end

    // no control output is unknown once the reset has acted
    if (core_reset_n || settled_reset) begin
      if ($isunknown({llr_in_tready, llr_out_tvalid, cellular_schedule_ready, blank_gate}))
        fail("a core-domain control output is unknown");
      if (llr_out_tvalid === 1'b1 && $isunknown({llr_out_tdata, llr_out_tuser}))
        fail("an llr output beat is unknown");
    end

    // llr outputs in this cycle; beats in flight may still leave in the first cycles of a core reset
    if (!core_reset_n && !settled_reset) begin
      if (llr_out_tvalid && llr_flight.size() > 0 && llr_flight[0].droppable)
        check_output(now);
      have_last_out = 1'b0;
    end else if (settled_reset) begin
      llr_flight.delete();
      if (llr_out_tvalid !== 1'b0)
        fail("llr_out_tvalid high in core reset");
    end else if (llr_out_tvalid) begin
      check_output(now);
    end else begin
      while (llr_flight.size() > 0 && llr_flight[0].sampled + LATENCY - 1 <= now) begin
        if (!llr_flight[0].droppable)
          fail($sformatf("beat sampled at edge %0d did not appear", llr_flight[0].sampled));
        llr_flight.delete(0);
      end
      if (have_last_out && (llr_out_tdata !== last_out_data || llr_out_tuser !== last_out_user))
        fail($sformatf("llr_out_tdata or llr_out_tuser changed while llr_out_tvalid was low: %h, last %h", llr_out_tuser, last_out_user));
    end

    // readies
    if (settled_reset) begin
      if (llr_in_tready !== 1'b0)
        fail("llr_in_tready high in core reset");
      if (cellular_schedule_ready !== 4'h0)
        fail("cellular_schedule_ready high in core reset");
    end
    if (ready_rise_pending && core_reset_n) begin
      if (llr_in_tready) begin
        if (now - core_release_edge > CLEAR_MAX)
          fail($sformatf("llr_in_tready rose %0d cycles after the release", now - core_release_edge));
        if (scan_mode && now - core_release_edge != TEST_MODE_CLEAR)
          fail($sformatf("llr_in_tready rose %0d cycles after the release in test mode, expected %0d",
                         now - core_release_edge, TEST_MODE_CLEAR));
        ready_rise_cycles = now - core_release_edge;
        ready_rise_pending = 1'b0;
        clearing = 1'b0;
      end else if (now - core_release_edge > CLEAR_MAX) begin
        fail("llr_in_tready still low after the mask stores were cleared");
        ready_rise_pending = 1'b0;
        clearing = 1'b0;
      end
    end else if (core_reset_n && !llr_in_tready) begin
      fail("llr_in_tready low outside reset and clearing");
    end
    for (int p = 0; p < 4; p++) begin
      if (cellular_rise_pending[p] && core_reset_n && cellular_schedule_ready[p]) begin
        if (now - core_release_edge > CLEAR_MAX)
          fail($sformatf("cellular_schedule_ready[%0d] rose %0d cycles after the release", p, now - core_release_edge));
        if (scan_mode && now - core_release_edge != TEST_MODE_CLEAR)
          fail($sformatf("cellular_schedule_ready[%0d] rose %0d cycles after the release in test mode, expected %0d",
                         p, now - core_release_edge, TEST_MODE_CLEAR));
        cellular_rise_pending[p] = 1'b0;
      end
      if (cellular_rise_pending[p] && core_reset_n && now - core_release_edge > CLEAR_MAX) begin
        fail($sformatf("cellular_schedule_ready[%0d] still low after the clear", p));
        cellular_rise_pending[p] = 1'b0;
      end
    end

    // gates in this cycle show the counter of the last one
    if (!core_reset_n && !settled_reset) begin
    end else if (settled_reset) begin
      if (blank_gate !== 4'h0)
        fail("blank_gate high in core reset");
    end else begin
      for (int v = 0; v < 4; v++) begin
        if (gate_definite[v] && blank_gate[v] !== 1'b1)
          fail($sformatf("blank_gate[%0d] low, tick %h expected high", v, counter_value));
        if (!gate_possible[v] && blank_gate[v] !== 1'b0)
          fail($sformatf("blank_gate[%0d] high, tick %h expected low", v, counter_value));
        if (gate_definite[v] || !gate_possible[v])
          gate_checks++;
      end
    end

    // this cycle's counter for the gates of the next one
    if (counter_valid)
      retire_windows(now);
    predict_gates(now);
    for (int v = 0; v < 4; v++)
      gate_rises += gate_definite[v] ? 1 : 0;
    follow_symbols(now);

    llr_ready_seen = llr_in_tready;
    cellular_ready_seen = cellular_schedule_ready;
    drive_core(now);
  endfunction

  function automatic void check_output(longint now);
    flight_t flight;
    int latency;
    if (llr_flight.size() == 0) begin
      fail("llr output beat with none in flight");
    end else begin
      flight = llr_flight[0];
      llr_flight.delete(0);
      latency = int'(now + 1 - flight.sampled);
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      if (latency != LATENCY)
        fail($sformatf("llr latency %0d cycles", latency));
      if (llr_out_tuser !== flight.user)
        fail($sformatf("llr_out_tuser %h, expected %h", llr_out_tuser, flight.user));
      if (llr_out_tdata !== flight.data) begin
        fail($sformatf("llr beat sampled at edge %0d, victim %0d symbol %0d: llr_out_tdata %h, expected %h",
                       flight.sampled, flight.user[1:0], flight.user[10:2], llr_out_tdata, flight.data));
        for (int lane = 0; lane < lane_count; lane++)
          if (llr_out_tdata[8 * lane +: 8] !== flight.data[8 * lane +: 8])
            $display("  lane %0d subband %0d: in %0d, out %0d, expected %0d", lane, flight.user[11 + 5 * lane +: 5],
                     $signed(flight.input_data[8 * lane +: 8]), $signed(llr_out_tdata[8 * lane +: 8]), $signed(flight.data[8 * lane +: 8]));
      end
    end
    beats_out++;
    if (measuring) begin
      if (measure_first < 0) begin
        measure_first = now;
        measure_start_ns = $realtime;
      end
      measure_last = now;
      measure_end_ns = $realtime;
      measure_beats++;
    end
    have_last_out = 1'b1;
    last_out_data = llr_out_tdata;
    last_out_user = llr_out_tuser;
  endfunction

  function automatic void drive_core(longint now);
    // nothing is offered before the power-on reset has acted
    if (llr_queue.size() > 0 && checks_on) begin
      llr_in_tvalid = 1'b1;
      llr_in_tdata = llr_queue[0].data;
      llr_in_tuser = llr_queue[0].user;
    end else begin
      llr_in_tvalid = 1'b0;
    end
    for (int p = 0; p < 4; p++) begin
      if (schedule_total[p] > 0 && checks_on) begin
        cellular_schedule_valid[p] = 1'b1;
        cellular_schedule_data[64 * p +: 64] = schedule_store[p][schedule_head[p]];
      end else begin
        cellular_schedule_valid[p] = 1'b0;
      end
    end
    time_sync_valid = 1'b0;
    if (sync_at_armed && counter_valid && counter_value == sync_at_tick) begin
      time_sync_valid = 1'b1;
      time_sync_tick = sync_at_new;
      sync_at_armed = 1'b0;
    end else if (sync_request) begin
      time_sync_valid = 1'b1;
      time_sync_tick = sync_request_tick;
      sync_request = 1'b0;
    end else if (sync_modem_request && modem_phase(now + 2) == 0) begin
      time_sync_valid = 1'b1;
      time_sync_tick = modem_tick(now + 2);
      sync_modem_request = 1'b0;
    end
    if (time_sync_valid && !modem_running) begin
      modem_running = 1'b1;
      modem_base_cycle = now + 2;
      modem_base_tick = time_sync_tick;
    end
  endfunction

  // connectivity side

  longint connectivity_release_edge;
  bit     connectivity_rise_pending;

  initial begin
    connectivity_schedule_valid = 4'h0;
    connectivity_schedule_data = '0;
    connectivity_release_edge = 0;
    connectivity_rise_pending = 1'b0;
  end

  function automatic void on_connectivity_release();
    connectivity_release_edge = connectivity_edge;
    connectivity_rise_pending = 1'b1;
  endfunction

  always @(negedge connectivity_clk) connectivity_step();

  function automatic void connectivity_step();
    for (int p = 0; p < 4; p++) begin
      if (connectivity_schedule_valid[p] && connectivity_ready_seen[p]) begin
        if (connectivity_reset_age > READY_FALL)
          fail($sformatf("connectivity entry accepted on port %0d in connectivity reset", p));
        if (connectivity_reset_age == 0)
          accept_window(4 + p, connectivity_schedule_data[64 * p +: 64], core_edge);
        drop_schedule(4 + p);
      end
    end
    if (checks_on && !connectivity_reset_n && connectivity_reset_age >= RESET_GRACE && connectivity_schedule_ready !== 4'h0)
      fail("connectivity_schedule_ready high in connectivity reset");
    if (checks_on && (connectivity_reset_n || connectivity_reset_age >= RESET_GRACE) && $isunknown(connectivity_schedule_ready))
      fail("connectivity_schedule_ready is unknown");

    // in test mode the emptied FIFOs are ready in the cycle after the first edge that samples the release
    if (connectivity_reset_n && connectivity_rise_pending && scan_mode) begin
      if (connectivity_edge <= connectivity_release_edge + 1 && connectivity_schedule_ready !== 4'h0)
        fail($sformatf("connectivity_schedule_ready %b up to the first edge after the release in test mode",
                       connectivity_schedule_ready));
      if (connectivity_edge == connectivity_release_edge + 2 && connectivity_schedule_ready !== 4'hF)
        fail($sformatf("connectivity_schedule_ready %b in the cycle after the first edge after the release in test mode",
                       connectivity_schedule_ready));
    end
    if (connectivity_reset_n && connectivity_edge >= connectivity_release_edge + 2)
      connectivity_rise_pending = 1'b0;
    connectivity_ready_seen = connectivity_schedule_ready;
    for (int p = 0; p < 4; p++) begin
      if (schedule_total[4 + p] > 0 && connectivity_edge > RESET_GRACE) begin
        connectivity_schedule_valid[p] = 1'b1;
        connectivity_schedule_data[64 * p +: 64] = schedule_store[4 + p][schedule_head[4 + p]];
      end else begin
        connectivity_schedule_valid[p] = 1'b0;
      end
    end
  endfunction

  // resets

  function automatic void on_core_assert();
    longint assert_edge;
    assert_edge = core_edge + 1;
    core_assert_edge = assert_edge;
    core_reset_fell = 1'b1;
    counter_valid = 1'b0;
    counter_pending = 1'b0;
    sync_request = 1'b0;
    sync_at_armed = 1'b0;
    sync_modem_request = 1'b0;
    for (int i = 0; i < 4; i++)
      window_total[i] = 0;
    for (int i = 4; i < timeline_count; i++) begin
      while (window_total[i] > 0 && window_store[i][held_slot(i, 0)].accepted + CONNECTIVITY_CROSSING < assert_edge)
        drop_window(i);
      for (int index = 0; index < window_total[i]; index++) begin
        if (window_store[i][held_slot(i, index)].accepted < assert_edge)
          window_store[i][held_slot(i, index)].maybe = 1'b1;
      end
    end
    foreach (llr_flight[index]) llr_flight[index].droppable = 1'b1;
    have_last_out = 1'b0;
    clear_stores();
    foreach (gate_enable[v]) begin
      gate_enable[v] = 8'h0;
      gate_class_min[v] = 4'h0;
    end
    for (int v = 0; v < 3; v++) begin
      waiting_total[v] = 0;
      ready_total[v] = 0;
    end
    symbol_settle.delete();
    symbol_fresh.delete();
    clearing = 1'b1;
  endfunction

  function automatic void on_core_release();
    core_release_edge = core_edge;
    ready_rise_pending = 1'b1;
    cellular_rise_pending = 4'hF;
    for (int i = 4; i < timeline_count; i++) begin
      for (int index = 0; index < 2 && index < window_total[i]; index++)
        window_store[i][held_slot(i, index)].ready_at = core_edge + 4 + CONNECTIVITY_ARRIVAL + LOAD_CYCLES * index;
    end
  endfunction

  function automatic void on_connectivity_assert();
    for (int i = 4; i < timeline_count; i++) begin
      for (int index = 0; index < window_total[i]; index++) begin
        if (window_store[i][held_slot(i, index)].accepted + CONNECTIVITY_CROSSING >= core_edge)
          window_store[i][held_slot(i, index)].maybe = 1'b1;
      end
    end
  endfunction

  initial begin
    core_reset_n = 1'b0;
    connectivity_reset_n = 1'b0;
    ring_reset_n = 1'b0;
  end

  // checks start once the power-on reset has acted
  initial begin
    on_core_assert();
    repeat (RESET_GRACE + 1) @(posedge core_clk);
    checks_on = 1'b1;
  end

  // registers through the ring

  logic [11:0] posted_offset[$];
  logic [31:0] posted_data[$];

  function automatic void shadow_apply(logic [11:0] offset, logic [31:0] data);
    int victim;
    if (offset >= 12'h100 && offset < 12'h110) begin
      victim = int'(offset[3:2]);
      gate_enable[victim] = data[7:0];
      gate_class_min[victim] = data[11:8];
      if (trace_on)
        $display("cycle %0d: gate %0d enables %h from class %0d", core_edge, victim, data[7:0], data[11:8]);
    end
    if (offset >= 12'h200 && offset < 12'h500 && offset[7:0] == 8'h00) begin
      victim = int'(offset[11:8]) - 2;
      grid_on[victim] = data[0];
      grid_changing[victim] = 1'b0;
    end
  endfunction

  function automatic void shadow_hold(logic [11:0] offset);
    if (offset >= 12'h100 && offset < 12'h110)
      gate_settled = 1'b0;
    if (offset >= 12'h200 && offset < 12'h500 && offset[7:0] == 8'h00)
      grid_changing[int'(offset[11:8]) - 2] = 1'b1;
  endfunction

  // the last windows planned on each timeline
  logic [31:0] plan_last_start[TIMELINES];
  logic [31:0] plan_last_end[TIMELINES];
  logic [31:0] plan_second_end[TIMELINES];
  int          plan_last_duration[TIMELINES];
  int          plan_count[TIMELINES];

  initial begin
    foreach (plan_count[i]) begin
      plan_count[i] = 0;
      plan_last_start[i] = 32'h0;
      plan_last_end[i] = 32'h0;
      plan_second_end[i] = 32'h0;
      plan_last_duration[i] = 0;
    end
  end

  // scenarios generated by the reference model

  logic [191:0] records[RECORDS];
  bit           across_active;
  bit           across_present;
  symbol_t      across_symbol;
  bit           across_done;

  initial begin
    across_active = 1'b0;
    across_present = 1'b0;
    across_done = 1'b0;
  end

  // workload stream
  bit stream_stop;
  bit ring_stream_on;

  // background traffic on every port

  bit background_on;
  int background_reads;

  initial begin
    background_on = 1'b0;
    background_reads = 0;
    ring_stream_on = 1'b0;
  end

  // stimulus and checks that take time
  class bench_sequence;

    function automatic beat_t make_beat(int victim, int symbol, int pattern);
      beat_t beat;
      int subband;
      int pick;
      logic [7:0] llr;
      beat.user = '0;
      beat.user[1:0] = 2'(victim);
      beat.user[10:2] = 9'(symbol);
      for (int lane = 0; lane < lane_count; lane++) begin
        case (pattern)
          0: subband = lane % 32;
          1: subband = (lane + 8) % 32;
          2: subband = 31 - (lane % 32);
          default: subband = below(32);
        endcase
        beat.user[11 + 5 * lane +: 5] = 5'(subband);
        pick = below(16);
        case (pick)
          0: llr = 8'h80;
          1: llr = 8'h7F;
          2: llr = 8'h00;
          3: llr = 8'h01;
          4: llr = 8'hFF;
          5: llr = 8'hE0;
          6: llr = 8'h21;
          default: llr = 8'(below(256));
        endcase
        beat.data[8 * lane +: 8] = llr;
      end
      return beat;
    endfunction

    function automatic logic [63:0] entry(logic [31:0] start, int duration, int power_class, int group);
      return {4'(next_random()), 4'(group), 4'(power_class), 20'(duration), start};
    endfunction

    function automatic void post_window(int timeline, logic [31:0] start, int duration, int power_class, int group);
      push_schedule(timeline, entry(start, duration, power_class, group));
    endfunction

    // random windows from first on, in the order and spacing that the ports require
    function automatic void plan_windows(int timeline, logic [31:0] first, int count, int gap, int longest);
      logic [31:0] start;
      logic [31:0] limit;
      logic [31:0] extra;
      int duration;
      extra = timeline >= 4 ? 32'd1 : 32'd0;
      start = first;
      for (int n = 0; n < count; n++) begin
        start = start + 32'(below(gap + 1));
        duration = below(longest + 1);
        if (plan_count[timeline] > 0) begin
          limit = plan_last_start[timeline] + 32'(plan_last_duration[timeline]);
          if (plan_last_duration[timeline] == 0)
            limit = plan_last_start[timeline] + 32'd1;
          if (!reached(start, limit))
            start = limit;
          if (plan_count[timeline] > 1 && !reached(start, plan_second_end[timeline] + 32'd1))
            start = plan_second_end[timeline] + 32'd1;
        end
        post_window(timeline, start, duration, below(16), below(16));
        plan_second_end[timeline] = plan_last_end[timeline];
        plan_last_end[timeline] = start + 32'(duration) + extra;
        plan_last_start[timeline] = start;
        plan_last_duration[timeline] = duration;
        plan_count[timeline]++;
        start = start + 32'(duration);
      end
    endfunction

    // a plan that fell behind the modem's time starts again ahead of it
    function automatic void plan_ahead(longint now);
      logic [31:0] horizon;
      horizon = modem_tick(now) + 32'd40;
      for (int i = 0; i < timeline_count; i++) begin
        if (plan_count[i] == 0 || !reached(plan_last_end[i], horizon)) begin
          plan_count[i] = 1;
          plan_last_start[i] = horizon;
          plan_last_duration[i] = 1;
          plan_last_end[i] = horizon + 32'd1;
          plan_second_end[i] = horizon;
        end
      end
    endfunction

    // beats for every victim and both banks
    function automatic void banks_beats(int tags[3][2]);
      for (int v = 0; v < 3; v++)
        for (int bank = 0; bank < 2; bank++)
          llr_queue.push_back(make_beat(v, tags[v][bank], bank));
      llr_queue.push_back(make_beat(3, below(512), 2));
    endfunction

    function automatic void post_window_entry(int timeline, logic [63:0] value);
      push_schedule(timeline, value);
    endfunction

    task automatic pulse_core_reset(int cycles);
      @(posedge core_clk);
      #(core_period_ns / 4.0);
      core_reset_n = 1'b0;
      if (trace_on)
        $display("cycle %0d: core reset, ring edge %0d", core_edge, u_ring.ring_edge);
      on_core_assert();
      repeat (cycles) @(posedge core_clk);
      #(core_period_ns / 4.0);
      core_reset_n = 1'b1;
      on_core_release();
    endtask

    task automatic pulse_connectivity_reset(int cycles);
      @(posedge connectivity_clk);
      #(CONNECTIVITY_PERIOD_NS / 4.0);
      connectivity_reset_n = 1'b0;
      on_connectivity_assert();
      repeat (cycles) @(posedge connectivity_clk);
      #(CONNECTIVITY_PERIOD_NS / 4.0);
      connectivity_reset_n = 1'b1;
      on_connectivity_release();
    endtask

    task automatic pulse_ring_reset(int cycles);
      @(posedge ring_clk);
      #(RING_PERIOD_NS / 4.0);
      ring_reset_n = 1'b0;
      repeat (cycles) @(posedge ring_clk);
      #(RING_PERIOD_NS / 4.0);
      ring_reset_n = 1'b1;
    endtask

    // all three resets from the start, each held for cycles of its own clock
    task automatic power_on(int cycles);
      fork
        begin
          repeat (cycles) @(posedge core_clk);
          #(core_period_ns / 4.0);
          core_reset_n = 1'b1;
          on_core_release();
        end
        begin
          repeat (cycles) @(posedge connectivity_clk);
          #(CONNECTIVITY_PERIOD_NS / 4.0);
          connectivity_reset_n = 1'b1;
          on_connectivity_release();
        end
        begin
          repeat (cycles) @(posedge ring_clk);
          #(RING_PERIOD_NS / 4.0);
          ring_reset_n = 1'b1;
        end
      join
    endtask

    task automatic core_wait(int cycles);
      repeat (cycles) @(posedge core_clk);
    endtask

    task automatic wait_llr_ready();
      int waited;
      waited = 0;
      while (!(core_reset_n && llr_in_tready && !ready_rise_pending)) begin
        @(posedge core_clk);
        waited++;
        if (waited > 4000) begin
          fail("llr_in_tready never rose");
          return;
        end
      end
    endtask

    task automatic wait_tick(logic [31:0] tick);
      int waited;
      waited = 0;
      while (!(counter_valid && reached(counter_value, tick))) begin
        @(posedge core_clk);
        waited++;
        if (waited > 2000000) begin
          fail($sformatf("counter never reached %h", tick));
          return;
        end
      end
    endtask

    task automatic sync_now(logic [31:0] tick);
      sync_request_tick = tick;
      sync_request = 1'b1;
      while (sync_request)
        @(posedge core_clk);
      core_wait(2);
    endtask

    task automatic sync_at(logic [31:0] at, logic [31:0] tick);
      sync_at_tick = at;
      sync_at_new = tick;
      sync_at_armed = 1'b1;
      while (sync_at_armed)
        @(posedge core_clk);
      core_wait(2);
    endtask

    task automatic sync_modem();
      sync_modem_request = 1'b1;
      while (sync_modem_request)
        @(posedge core_clk);
      core_wait(2);
    endtask

    task automatic register_post(logic [11:0] offset, logic [31:0] data);
      int id;
      shadow_hold(offset);
      id = u_ring.post(2'd1, {4'h3, offset}, data);
      posted_offset.push_back(offset);
      posted_data.push_back(data);
    endtask

    task automatic register_fence();
      u_ring.fence();
      core_wait(20);
      while (posted_offset.size() > 0) begin
        shadow_apply(posted_offset.pop_front(), posted_data.pop_front());
      end
      gate_settled = 1'b1;
    endtask

    task automatic register_write(logic [11:0] offset, logic [31:0] data);
      register_post(offset, data);
      register_fence();
    endtask

    task automatic register_read(logic [11:0] offset, output logic [31:0] data);
      bit error;
      u_ring.read({4'h3, offset}, data, error);
      if (error)
        fail($sformatf("read of %h failed", offset));
    endtask

    task automatic register_expect(logic [11:0] offset, logic [31:0] expected);
      logic [31:0] data;
      register_read(offset, data);
      if (data !== expected)
        fail($sformatf("register %h reads %h, expected %h", offset, data, expected));
    endtask

    task automatic wait_schedules_empty();
      int waited;
      waited = 0;
      for (int i = 0; i < timeline_count; i++) begin
        while (schedule_total[i] > 0) begin
          @(posedge core_clk);
          waited++;
          if (waited > 100000) begin
            fail($sformatf("schedule port %0d stalled", i));
            return;
          end
        end
      end
    endtask

    task automatic run_scenario(string file);
      logic [7:0]  op;
      logic [7:0]  selector;
      logic [31:0] first;
      logic [31:0] second;
      logic [15:0] extra;
      logic [63:0] value;
      logic [31:0] scales;
      symbol_t     symbol;
      bit          posted;
      logic [31:0] data;
      for (int index = 0; index < RECORDS; index++)
        records[index] = '0;
      $readmemh(file, records);
      if (records[0] == '0)
        fail($sformatf("no records in %s", file));
      for (int index = 0; index < RECORDS; index++) begin
        {op, selector, first, second, extra, value, scales} = records[index];
        if (op == OP_END)
          break;
        if (op != OP_SYMBOL)
          continue;
        symbol.victim = int'(selector[1:0]);
        symbol.symbol = int'(first);
        symbol.finish = second;
        symbol.extra = int'(extra);
        symbol.stream = selector[2];
        symbol.mask = value;
        symbol.scales = scales;
        symbol.ready_at = NEVER;
        push_waiting(symbol);
        symbols_expected++;
        if (symbol.stream) begin
          across_present = 1'b1;
          across_symbol = symbol;
        end
      end
      posted = 1'b0;
      for (int index = 0; index < RECORDS; index++) begin
        {op, selector, first, second, extra, value, scales} = records[index];
        if (posted && (op != OP_WRITE || (first[11:0] >= 12'h200 && first[11:0] < 12'h500 && first[7:0] == 8'h00))) begin
          register_fence();
          posted = 1'b0;
        end
        case (op)
          OP_END: break;
          OP_WRITE: begin
            register_post(first[11:0], second);
            posted = 1'b1;
          end
          OP_WINDOW: post_window_entry(int'(selector), value);
          OP_SYNC: sync_now(first);
          OP_SYNC_AT: begin
            if (counter_valid && reached(counter_value, first) && counter_value != first)
              fail($sformatf("the counter passed %h before its sync", first));
            sync_at(first, second);
          end
          OP_WAIT_TICK: wait_tick(first);
          OP_READ: begin
            register_read(first[11:0], data);
            if (data !== second)
              fail($sformatf("register %h reads %h, expected %h", first[11:0], data, second));
          end
          default: ;
        endcase
      end
      if (posted)
        register_fence();
    endtask

    task automatic wait_symbols();
      int waited;
      waited = 0;
      while (symbols_done < symbols_expected) begin
        @(posedge core_clk);
        waited++;
        if (waited > 400000) begin
          fail($sformatf("%0d of %0d symbols finished", symbols_done, symbols_expected));
          return;
        end
      end
    endtask

    task automatic wait_llr_idle();
      int waited;
      waited = 0;
      while (llr_queue.size() > 0 || llr_flight.size() > 0 || symbol_fresh.size() > 0 || across_active) begin
        @(posedge core_clk);
        waited++;
        if (waited > 200000) begin
          fail("llr beats stalled");
          return;
        end
      end
    endtask

    // a few beats for every symbol when it is final
    task automatic burst_source();
      symbol_t symbol;
      forever begin
        @(posedge core_clk);
        if (across_active || symbol_fresh.size() == 0)
          continue;
        symbol = symbol_fresh[0];
        symbol_fresh.delete(0);
        if (grid_changing[symbol.victim])
          continue;
        for (int n = 0; n < BURST_BEATS; n++)
          llr_queue.push_back(make_beat(symbol.victim, symbol.symbol % 512, n % 4));
      end
    endtask

    // symbol S-2 streams across the end of symbol S, then S follows with no gap
    task automatic across_source();
      int victim;
      int previous;
      bit found;
      int count;
      if (!across_present)
        return;
      victim = across_symbol.victim;
      previous = (across_symbol.symbol - 2) % 512;
      while (!(counter_valid && waiting_total[victim] > 0 && next_waiting(victim).symbol == across_symbol.symbol
               && next_waiting(victim).finish == across_symbol.finish && reached(counter_value + 32'd50, across_symbol.finish)))
        @(posedge core_clk);
      found = 1'b0;
      for (int back = 0; back < ready_total[victim] && back < 8; back++)
        found |= recent_ready(victim, back).symbol % 512 == previous;
      if (!found)
        fail("the symbol two ahead of the streamed one is not final");
      across_active = 1'b1;
      while (llr_queue.size() > 0)
        @(posedge core_clk);
      while (ready_total[victim] == 0 || recent_ready(victim, 0).symbol != across_symbol.symbol
             || recent_ready(victim, 0).finish != across_symbol.finish) begin
        if (llr_queue.size() < 2)
          llr_queue.push_back(make_beat(victim, previous, 3));
        @(posedge core_clk);
      end
      count = 0;
      while (count < 600) begin
        if (llr_queue.size() < 2) begin
          llr_queue.push_back(make_beat(victim, across_symbol.symbol % 512, 3));
          count++;
        end
        @(posedge core_clk);
      end
      foreach (symbol_fresh[index]) begin
        if (symbol_fresh[index].victim == victim && symbol_fresh[index].symbol == across_symbol.symbol) begin
          symbol_fresh.delete(index);
          break;
        end
      end
      across_active = 1'b0;
      across_done = 1'b1;
    endtask

    task automatic stream_source();
      int victim;
      int chunk;
      int available;
      int pick;
      symbol_t symbol;
      stream_stop = 1'b0;
      chunk = 0;
      victim = 0;
      while (ready_total[0] == 0 && ready_total[1] == 0 && ready_total[2] == 0)
        @(posedge core_clk);
      measuring = 1'b1;
      while (!stream_stop) begin
        while (llr_queue.size() < 4) begin
          if (chunk == 0) begin
            victim = (victim + 1) % 4;
            while (victim < 3 && ready_total[victim] == 0)
              victim = (victim + 1) % 4;
            chunk = 16;
          end
          chunk--;
          if (victim == 3) begin
            llr_queue.push_back(make_beat(3, below(512), 3));
          end else begin
            available = ready_total[victim];
            pick = below(available < 3 ? available : 3);
            symbol = recent_ready(victim, pick);
            llr_queue.push_back(make_beat(victim, symbol.symbol % 512, below(5)));
          end
        end
        @(posedge core_clk);
      end
      symbol_fresh.delete();
    endtask

    task automatic background_traffic();
      int victim;
      int pending[$];
      logic [31:0] value;
      victim = 0;
      while (background_on) begin
        @(posedge core_clk);
        if (llr_queue.size() < 2 && below(8) != 0) begin
          victim = below(4);
          if (victim < 3 && ready_total[victim] > 0 && grid_on[victim] && !grid_changing[victim])
            llr_queue.push_back(make_beat(victim, recent_ready(victim, below(ready_total[victim] < 8 ? ready_total[victim] : 8)).symbol % 512,
                                          below(5)));
          else
            llr_queue.push_back(make_beat(3, below(512), below(5)));
        end
        if (modem_running && below(32) == 0) begin
          plan_ahead(core_edge);
          for (int i = 0; i < timeline_count; i++)
            if (schedule_total[i] == 0 && window_total[i] < 6)
              plan_windows(i, plan_last_end[i], 1, 12, 8);
        end
        if (below(64) == 0 && pending.size() < 3) begin
          pending.push_back(u_ring.post(2'd2, 16'h3000, 32'h0));
          background_reads++;
        end
        while (pending.size() > 0 && u_ring.done[pending[0]]) begin
          value = u_ring.result[pending[0]];
          if (!u_ring.failed[pending[0]] && !u_ring.lost[pending[0]] && value != {16'h1DC0, 8'(LANES), 8'h00})
            fail($sformatf("ID reads %h", value));
          pending.delete(0);
        end
      end
    endtask

    task automatic test_workload();
      power_on(8);
      wait_llr_ready();
      fork
        stream_source();
      join_none
      run_scenario("tests/cases/workload.hex");
      wait_symbols();
      core_wait(400);
      stream_stop = 1'b1;
      core_wait(2);
      measuring = 1'b0;
      wait_llr_idle();
    endtask

    task automatic test_grids();
      power_on(8);
      wait_llr_ready();
      fork
        burst_source();
        across_source();
      join_none
      run_scenario("tests/cases/grids.hex");
      wait_symbols();
      wait_llr_idle();
      if (!across_done)
        fail("the symbol streamed across its end was not checked");
    endtask

    task automatic test_timelines();
      logic [31:0] now;
      int taken_before;
      power_on(8);
      wait_llr_ready();

      // full timelines while the counter is invalid
      register_write(12'h10C, 32'h0000_0011);
      for (int n = 0; n < 135; n++) begin
        post_window(0, 32'd1000 + 32'(3 * n), 1, n % 16, 0);
        post_window(4, 32'd1001 + 32'(3 * n), 0, n % 16, 0);
      end
      core_wait(1500);
      // 128 in the timeline, 2 in its tracker, and up to 2 in the port's input register
      if (accepted_count[0] < 130 || accepted_count[0] > 132)
        fail($sformatf("cellular timeline took %0d entries, expected 128, 2 in its tracker and at most 2 at its port",
                       accepted_count[0]));
      if (accepted_count[4] != 134)
        fail($sformatf("connectivity port took %0d entries, expected 128, 2 in the tracker and 4 in its FIFO", accepted_count[4]));
      if (cellular_schedule_ready[0] || connectivity_schedule_ready[0])
        fail("ready high at a full timeline");
      register_expect(12'h008, 32'h0000_0080);
      register_expect(12'h00C, 32'h0000_0080);
      register_expect(12'h004, 32'h0000_1100);
      register_expect(12'h010, 32'h0000_0000);
      sync_now(32'd990);
      wait_tick(32'd1000 + 32'd3 * 135 + 32'd6);
      if (accepted_count[0] != 135 || accepted_count[4] != 135)
        fail("entries waiting at a full timeline were not taken");
      register_expect(12'h008, 32'h0);
      register_expect(12'h00C, 32'h0);
      register_expect(12'h004, 32'h0000_0001);

      // back-to-back windows across a boundary, and the wrap at 2^32
      fork
        burst_source();
      join_none
      run_scenario("tests/cases/timelines.hex");
      wait_symbols();
      wait_llr_idle();

      // late windows
      register_write(12'h10C, 32'h0000_0022);
      now = counter_value;
      post_window(1, now - 32'd5, 40, 3, 0);
      post_window(5, now - 32'd30, 10, 3, 0);
      post_window(5, now + 32'd35, 6, 3, 0);
      wait_tick(now + 32'd45);
      post_window(1, now + 32'd38, 1, 3, 0);
      post_window(1, now + 32'd80, 3, 3, 0);
      wait_tick(now + 32'd90);

      // an expired window kept through a core reset is dropped at the first sync
      now = counter_value;
      taken_before = accepted_count[6];
      fork
        pulse_core_reset(20);
      join_none
      @(negedge core_reset_n);
      post_window(6, now + 32'd100, 10, 5, 0);
      post_window(6, now + 32'd400, 10, 5, 1);
      wait_llr_ready();
      core_wait(50);
      if (accepted_count[6] != taken_before + 2)
        fail("connectivity entries were not taken during the core reset");
      register_expect(12'h00C, 32'h0);
      register_write(12'h10C, 32'h0000_0040);
      sync_now(now + 32'd200);
      wait_tick(now + 32'd420);
    endtask

    task automatic test_gates();
      logic [31:0] start;
      power_on(8);
      wait_llr_ready();
      for (int v = 0; v < 4; v++)
        register_write(12'h100 + 12'(4 * v), 32'(below(255) + 1) | 32'(below(6)) << 8);
      start = 32'h7000_0000 + 32'(below(4096));
      for (int i = 0; i < timeline_count; i++)
        plan_windows(i, start + 32'd30, 60, 6, 5);
      sync_now(start);
      wait_tick(start + 32'd100);

      // a sync that loads what the counter has changes nothing
      sync_modem();
      wait_tick(start + 32'd120);

      // the same value again restarts the phase
      sync_now(counter_value);
      wait_tick(start + 32'd140);

      // back, then forward over several windows
      sync_now(counter_value - 32'd25);
      wait_tick(start + 32'd150);
      sync_now(counter_value + 32'd40);
      wait_tick(start + 32'd200);
      register_write(12'h104, 32'h0000_00FF);
      sync_modem();
      wait_tick(start + 32'd260);

      // core reset alone, with the aggressors on their own time
      fork
        pulse_core_reset(12);
      join_none
      @(posedge core_reset_n);
      for (int i = 0; i < timeline_count; i++)
        if (i < 4)
          plan_windows(i, modem_tick(core_edge) + 32'd60, 25, 6, 5);
      wait_llr_ready();
      for (int v = 0; v < 4; v++)
        register_write(12'h100 + 12'(4 * v), 32'(below(255) + 1) | 32'(below(6)) << 8);
      core_wait(below(40));
      sync_modem();
      wait_tick(modem_tick(core_edge) + 32'd200);

      // windows across 2^32
      for (int i = 0; i < timeline_count; i++)
        while (window_total[i] > 0 || schedule_total[i] > 0)
          core_wait(12);
      sync_now(32'hFFFF_FF00);
      for (int i = 0; i < timeline_count; i++)
        plan_windows(i, 32'hFFFF_FF40, 20, 12, 16);
      wait_tick(32'h0000_0100);
    endtask

    task automatic test_ring();
      logic [31:0] data;
      logic [31:0] expected;
      logic [11:0] offsets[$];
      logic [31:0] masks[$];
      logic [31:0] values[$];
      int ids[$];
      int passed_before;
      int errors_before;
      int id;
      int first_id;
      int second_id;
      int reordered;
      int resent;
      logic [31:0] first_value;
      logic [31:0] second_value;
      power_on(8);
      wait_llr_ready();

      // reset values
      register_expect(12'h000, {16'h1DC0, 8'(LANES), 8'h00});
      register_expect(12'h004, 32'h0);
      register_expect(12'h008, 32'h0);
      register_expect(12'h00C, 32'h0);
      register_expect(12'h010, 32'h0);
      for (int v = 0; v < 4; v++) begin
        offsets.push_back(12'h100 + 12'(4 * v));
        masks.push_back(32'h0000_0FFF);
        values.push_back(32'h0);
      end
      for (int v = 0; v < 3; v++) begin
        logic [11:0] base;
        base = 12'h200 + 12'(v * 256);
        offsets.push_back(base + 12'h00); masks.push_back(32'h0000_0001); values.push_back(32'h0);
        offsets.push_back(base + 12'h04); masks.push_back(32'hFFFF_FFFF); values.push_back(32'h0);
        offsets.push_back(base + 12'h08); masks.push_back(32'h007F_FFFF); values.push_back(32'h0);
        offsets.push_back(base + 12'h0C); masks.push_back(32'h01FF_FFFF); values.push_back(32'h0);
        offsets.push_back(base + 12'h10); masks.push_back(32'h0000_0FFF); values.push_back(32'h0);
        for (int j = 0; j < 4; j++) begin
          offsets.push_back(base + 12'h20 + 12'(4 * j)); masks.push_back(32'hFFFF_FFFF); values.push_back(32'h4040_4040);
        end
        for (int j = 0; j < 8; j++) begin
          offsets.push_back(base + 12'h40 + 12'(4 * j)); masks.push_back(32'h1F1F_1F1F); values.push_back(32'h1F00_1F00);
        end
      end
      foreach (offsets[index])
        register_expect(offsets[index], values[index]);
      foreach (offsets[index]) begin
        if (offsets[index][7:0] == 8'h00 && offsets[index] >= 12'h200)
          continue;
        register_write(offsets[index], offsets[index][7:0] == 8'h08 && offsets[index] >= 12'h200 ? 32'hFF7C_FFFF : 32'hFFFF_FFFF);
        expected = offsets[index][7:0] == 8'h08 && offsets[index] >= 12'h200 ? 32'h007C_FFFF : masks[index];
        register_expect(offsets[index], expected);
      end

      // and back to 0, so that every writable bit is written both ways
      foreach (offsets[index])
        register_post(offsets[index], 32'h0);
      register_fence();
      ids.delete();
      foreach (offsets[index])
        ids.push_back(u_ring.post(2'd2, {4'h3, offsets[index]}, 32'h0));
      u_ring.fence();
      foreach (offsets[index])
        if (u_ring.result[ids[index]] !== 32'h0)
          fail($sformatf("register %h reads %h after a write of 0", offsets[index], u_ring.result[ids[index]]));
      ids.delete();

      register_write(12'h000, 32'hFFFF_FFFF);
      register_write(12'h004, 32'hFFFF_FFFF);
      register_write(12'h008, 32'hFFFF_FFFF);
      register_write(12'h00C, 32'hFFFF_FFFF);
      register_write(12'h010, 32'hFFFF_FFFF);
      register_expect(12'h000, {16'h1DC0, 8'(LANES), 8'h00});
      register_expect(12'h004, 32'h0);
      register_expect(12'h008, 32'h0);
      register_expect(12'h00C, 32'h0);
      register_expect(12'h010, 32'h0);
      begin
        logic [11:0] unlisted[10];
        unlisted = '{12'h014, 12'h0FC, 12'h110, 12'h1FC, 12'h214, 12'h230, 12'h260, 12'h2FC, 12'h500, 12'hFFC};
        foreach (unlisted[index]) begin
          register_write(unlisted[index], 32'hFFFF_FFFF);
          register_expect(unlisted[index], 32'h0);
        end
      end

      // 64 writes and then 64 reads on consecutive ring cycles
      passed_before = u_ring.passed;
      for (int n = 0; n < 64; n++) begin
        int index;
        index = n % offsets.size();
        if (offsets[index][7:0] == 8'h00 && offsets[index] >= 12'h200) begin
          values[index] = 32'h0;
        end else if (offsets[index][7:0] == 8'h08 && offsets[index] >= 12'h200) begin
          values[index] = 32'(next_random()) & 32'h007F_FFFF;
          if (values[index][22:16] > 7'd124)
            values[index][22:16] = 7'd100;
        end else begin
          values[index] = 32'(next_random()) & masks[index];
        end
        register_post(offsets[index], values[index]);
      end
      register_fence();
      if (u_ring.passed != passed_before)
        fail($sformatf("%0d of 64 back-to-back writes were passed on", u_ring.passed - passed_before));
      passed_before = u_ring.passed;
      for (int n = 0; n < 64; n++)
        ids.push_back(u_ring.post(2'd2, {4'h3, offsets[n % offsets.size()]}, 32'h0));
      u_ring.fence();
      if (u_ring.passed != passed_before)
        fail($sformatf("%0d of 64 back-to-back reads were passed on", u_ring.passed - passed_before));
      for (int n = 0; n < 64; n++) begin
        if (u_ring.result[ids[n]] !== values[n % offsets.size()])
          fail($sformatf("back-to-back read of %h gave %h, expected %h", offsets[n % offsets.size()],
                         u_ring.result[ids[n]], values[n % offsets.size()]));
      end

      // foreign flits and empty slots between requests
      u_ring.foreign_traffic = 1'b1;
      u_ring.idle_as_valid = 1'b1;
      ids.delete();
      for (int n = 0; n < 40; n++) begin
        ids.push_back(u_ring.post(2'd2, {4'h3, offsets[n]}, 32'h0));
        repeat (below(3)) @(posedge ring_clk);
      end
      u_ring.fence();
      repeat (200) @(posedge ring_clk);
      for (int n = 0; n < 40; n++)
        if (u_ring.result[ids[n]] !== values[n])
          fail($sformatf("read of %h among other flits gave %h", offsets[n], u_ring.result[ids[n]]));
      u_ring.foreign_traffic = 1'b0;
      u_ring.idle_as_valid = 1'b0;

      // a core reset in each ring cycle of a read and of a write
      for (int k = 0; k < 10; k++) begin
        @(negedge ring_clk);
        id = u_ring.post(2'd2, 16'h3000, 32'h0);
        repeat (k) @(posedge ring_clk);
        pulse_core_reset(4);
        u_ring.wait_done(id);
        if (!u_ring.failed[id] && u_ring.result[id] != {16'h1DC0, 8'(LANES), 8'h00})
          fail($sformatf("read cut by a core reset gave %h", u_ring.result[id]));
        wait_llr_ready();
      end
      for (int k = 0; k < 10; k++) begin
        @(negedge ring_clk);
        id = u_ring.post(2'd1, 16'h3104, 32'h0000_0A5A);
        repeat (k) @(posedge ring_clk);
        pulse_core_reset(4);
        u_ring.wait_done(id);
        wait_llr_ready();
        core_wait(200);
        register_read(12'h104, data);
        if (data != 32'h0 && data != 32'h0000_0A5A)
          fail($sformatf("write cut by a core reset left %h", data));
        register_write(12'h104, 32'h0);
      end

      // and in each core cycle from the ring edge that takes the request, at the shortest reset
      errors_before = u_ring.error_responses;
      for (int k = 0; k < 80; k++) begin
        @(posedge ring_clk);
        id = u_ring.post(k % 2 == 0 ? 2'd2 : 2'd1, k % 2 == 0 ? 16'h3000 : 16'h3108, 32'h0000_0055);
        @(posedge ring_clk);
        core_wait(k / 2);
        pulse_core_reset(4);
        u_ring.wait_done(id);
        if (k % 2 == 0 && !u_ring.failed[id] && u_ring.result[id] != {16'h1DC0, 8'(LANES), 8'h00})
          fail($sformatf("read cut by a core reset gave %h", u_ring.result[id]));
        wait_llr_ready();
      end
      if (u_ring.error_responses == errors_before)
        fail("no read was answered with an error response, though a core reset hit each cycle of its access");
      u_ring.fence();
      core_wait(100);
      register_read(12'h108, data);
      if (data != 32'h0 && data != 32'h0000_0055)
        fail($sformatf("GATE_CONFIG[2] reads %h", data));
      register_expect(12'h000, {16'h1DC0, 8'(LANES), 8'h00});

      // two writes to one register in consecutive slots around the end of a core reset. The master sends new
      // requests ahead of those that came back, so a first write that was passed on is resent after the second.
      u_ring.issue_first = 1'b1;
      reordered = 0;
      for (int delay = 0; delay < 8; delay++) begin
        first_value = 32'h1111_1100 + 32'(delay);
        second_value = 32'h2222_2200 + 32'(delay);
        fork
          pulse_core_reset(4);
        join_none
        @(posedge core_reset_n);
        repeat (delay) @(posedge ring_clk);
        first_id = u_ring.post(2'd1, 16'h3204, first_value);
        second_id = u_ring.post(2'd1, 16'h3204, second_value);
        u_ring.fence();
        wait_llr_ready();
        register_read(12'h204, data);
        // the write taken last stays
        expected = u_ring.taken_edge[first_id] > u_ring.taken_edge[second_id] ? first_value : second_value;
        if (data !== expected)
          fail($sformatf("GRID_START reads %h after writes taken at ring edges %0d and %0d, expected %h",
                         data, u_ring.taken_edge[first_id], u_ring.taken_edge[second_id], expected));
        if (u_ring.tries[first_id] > 0 && u_ring.tries[second_id] == 0) begin
          reordered++;
          if (data !== first_value)
            fail($sformatf("the first write, passed on and resent, did not stay: GRID_START reads %h", data));
        end
      end
      if (reordered == 0)
        fail("no first write was passed on while the second, one slot later, was taken");

      // the same writes when the master waits a full round trip, until the first is taken, before the second
      resent = 0;
      for (int delay = 0; delay < 8; delay++) begin
        first_value = 32'h3333_3300 + 32'(delay);
        second_value = 32'h4444_4400 + 32'(delay);
        fork
          pulse_core_reset(4);
        join_none
        @(posedge core_reset_n);
        repeat (delay) @(posedge ring_clk);
        first_id = u_ring.post(2'd1, 16'h3204, first_value);
        u_ring.fence_taken();
        second_id = u_ring.post(2'd1, 16'h3204, second_value);
        u_ring.fence();
        wait_llr_ready();
        register_expect(12'h204, second_value);
        if (u_ring.tries[first_id] > 0)
          resent++;
      end
      if (resent == 0)
        fail("no first write was passed on before the master waited for it");
      u_ring.issue_first = 1'b0;
      $display("ring order: %0d of 8 write pairs reordered, %0d of 8 waited writes resent", reordered, resent);
    endtask

    task automatic enable_grids_idle();
      for (int v = 0; v < 3; v++) begin
        register_post(12'h208 + 12'(256 * v), 32'd256);
        register_post(12'h204 + 12'(256 * v), 32'h0);
      end
      register_fence();
      for (int v = 0; v < 3; v++)
        register_post(12'h200 + 12'(256 * v), 32'h1);
      register_fence();
    endtask

    task automatic test_core_reset();
      int tags[3][2];
      int taken[4];
      int held;
      logic [31:0] data;
      logic [31:0] base;
      power_on(8);
      wait_llr_ready();
      fork
        burst_source();
      join_none
      run_scenario("tests/cases/traffic.hex");
      wait_symbols();
      wait_llr_idle();

      // marked words of both banks of every victim
      for (int v = 0; v < 3; v++) begin
        tags[v][0] = 0;
        tags[v][1] = 1;
        for (int back = 0; back < ready_total[v] && back < 16; back++) begin
          if (recent_ready(v, back).mask != 64'h0)
            tags[v][recent_ready(v, back).symbol % 2] = recent_ready(v, back).symbol % 512;
        end
      end

      // a disabled grid reads keep
      register_write(12'h400, 32'h0);
      for (int n = 0; n < 4; n++)
        llr_queue.push_back(make_beat(2, tags[2][n % 2], n));
      wait_llr_idle();

      // core reset in the middle of traffic
      background_on = 1'b1;
      fork
        background_traffic();
      join_none
      core_wait(3000);
      background_on = 1'b0;
      for (int i = 4; i < timeline_count; i++)
        while (schedule_total[i] > 0)
          core_wait(4);
      core_wait(60);
      fork
        pulse_core_reset(30);
      join_none
      @(negedge core_reset_n);
      for (int p = 0; p < 4; p++)
        taken[p] = accepted_count[4 + p];
      llr_queue.delete();
      banks_beats(tags);
      base = modem_tick(core_edge) + 32'd600;
      for (int p = 0; p < 4; p++) begin
        for (int n = 0; n < 6; n++)
          post_window(4 + p, base + 32'(20 * n), 3, 8, p);
        post_window(p, base + 32'd5, 2, 9, p);
      end
      for (int n = 0; n < 3; n++)
        void'(u_ring.post(2'd2, 16'h3000, 32'h0));
      @(posedge core_reset_n);
      core_wait(2);
      for (int p = 0; p < 4; p++)
        if (accepted_count[4 + p] - taken[p] != 4)
          fail($sformatf("connectivity port %0d took %0d entries in the core reset, expected 4", p, accepted_count[4 + p] - taken[p]));
      wait_llr_ready();
      wait_llr_idle();
      enable_grids_idle();
      banks_beats(tags);
      wait_llr_idle();
      core_wait(40);
      register_read(12'h00C, data);
      if (data != 32'h0404_0404)
        fail($sformatf("LEVEL_CONNECTIVITY %h after the core reset, expected 4 entries on each", data));
      for (int v = 0; v < 4; v++)
        register_write(12'h100 + 12'(4 * v), 32'h0000_00FF);
      core_wait(below(100));
      sync_modem();
      wait_tick(base + 32'd130);

      // the core reset at each phase of the connectivity clock, valid held high
      for (int phase = 0; phase < 6; phase++) begin
        logic [31:0] later;
        later = modem_tick(core_edge) + 32'd3000 + 32'(phase * 400);
        for (int n = 0; n < 8; n++)
          post_window(4, later + 32'(10 * n), 2, 1, 0);
        @(posedge connectivity_clk);
        core_wait(1 + phase / 2);
        if (phase % 2)
          #(core_period_ns / 2.0);
        pulse_core_reset(4);
        wait_llr_ready();
        wait_schedules_empty();
        core_wait(60);
        register_read(12'h00C, data);
        held = 0;
        for (int index = 0; index < window_total[4]; index++) held++;
        if (int'(data[7:0]) + 2 > held || (window_total[4] > 0 && !window_store[4][held_slot(4, 0)].maybe && int'(data[7:0]) + 2 != held))
          fail($sformatf("phase %0d: connectivity timeline holds %0d entries and its tracker, %0d expected at most",
                         phase, data[7:0], held));
        sync_modem();
        core_wait(20);
      end

      // connectivity clock stopped through a core reset
      post_window(5, modem_tick(core_edge) + 32'd100, 2, 1, 0);
      post_window(5, modem_tick(core_edge) + 32'd110, 2, 1, 0);
      post_window(5, modem_tick(core_edge) + 32'd120, 2, 1, 0);
      wait_schedules_empty();
      core_wait(60);
      connectivity_running = 1'b0;
      pulse_core_reset(8);
      wait_llr_ready();
      core_wait(100);
      register_expect(12'h00C, 32'h0);
      connectivity_running = 1'b1;
      for (int n = 0; n < 4; n++)
        post_window(5, modem_tick(core_edge) + 32'd300 + 32'(10 * n), 2, 1, 0);
      wait_schedules_empty();
      core_wait(60);
      register_expect(12'h00C, 32'h0000_0200);
    endtask

    task automatic test_other_resets();
      logic [31:0] data;
      power_on(8);
      wait_llr_ready();
      fork
        burst_source();
      join_none
      run_scenario("tests/cases/traffic.hex");
      wait_symbols();
      wait_llr_idle();
      for (int v = 0; v < 4; v++)
        register_write(12'h100 + 12'(4 * v), 32'h0000_00FF);
      sync_modem();
      background_on = 1'b1;
      fork
        background_traffic();
      join_none
      core_wait(2000);

      // connectivity reset alone
      for (int p = 0; p < 4; p++)
        plan_windows(4 + p, plan_last_end[4 + p], 2, 4, 3);
      pulse_connectivity_reset(8);
      core_wait(1500);

      // ring reset alone, with requests on the ring
      for (int n = 0; n < 6; n++)
        void'(u_ring.post(2'd2, 16'h3100, 32'h0));
      repeat (3) @(posedge ring_clk);
      pulse_ring_reset(6);
      register_expect(12'h100, 32'h0000_00FF);
      register_expect(12'h10C, 32'h0000_00FF);
      for (int v = 0; v < 3; v++)
        register_expect(12'h200 + 12'(256 * v), 32'h1);
      core_wait(1500);

      // all three together, in the middle of traffic
      fork
        pulse_core_reset(6);
        pulse_connectivity_reset(6);
        pulse_ring_reset(6);
      join
      background_on = 1'b0;
      wait_llr_ready();
      register_expect(12'h100, 32'h0);
      core_wait(200);
    endtask

    task automatic test_reset_lengths();
      int tags[3][2];
      int level;
      int taken_before;
      logic [31:0] data;
      logic [31:0] far;

      // from a random state, with an access waiting on every port
      for (int v = 0; v < 3; v++) begin
        tags[v][0] = 2 * below(256);
        tags[v][1] = 2 * below(256) + 1;
      end
      banks_beats(tags);
      post_window(0, 32'h1000_0000, 5, 3, 0);
      post_window(4, 32'h1000_0000, 5, 3, 0);
      void'(u_ring.post(2'd2, 16'h3000, 32'h0));
      power_on(4);
      wait_llr_ready();
      wait_llr_idle();
      enable_grids_idle();
      for (int v = 0; v < 3; v++) begin
        tags[v][0] = 2 * below(256);
        tags[v][1] = 2 * below(256) + 1;
      end
      banks_beats(tags);
      wait_llr_idle();
      if (accepted_count[0] != 1 || accepted_count[4] != 1)
        fail("a schedule entry waiting through the power-on reset was not taken");
      register_expect(12'h008, 32'h0);
      register_expect(12'h004, 32'h0);

      // each alone and all together at the shortest length, in traffic
      sync_now(32'h0FFF_FF00);
      for (int v = 0; v < 4; v++)
        register_write(12'h100 + 12'(4 * v), 32'h0000_00FF);
      background_on = 1'b1;
      fork
        background_traffic();
      join_none
      core_wait(800);
      pulse_core_reset(4);
      wait_llr_ready();
      for (int v = 0; v < 4; v++)
        register_write(12'h100 + 12'(4 * v), 32'h0000_00FF);
      sync_modem();
      core_wait(600);
      pulse_connectivity_reset(4);
      core_wait(600);
      pulse_ring_reset(4);
      core_wait(600);
      fork
        pulse_core_reset(4);
        pulse_connectivity_reset(4);
        pulse_ring_reset(4);
      join
      background_on = 1'b0;
      wait_llr_ready();
      core_wait(200);
      u_ring.fence();

      // connectivity reset in each core cycle of a crossing; the tracker holds two anchors
      pulse_core_reset(4);
      wait_llr_ready();
      far = 32'h4000_0000;
      post_window(6, far, 1, 1, 0);
      post_window(6, far + 32'd10, 1, 1, 0);
      wait_schedules_empty();
      core_wait(60);
      level = 0;
      far = far + 32'd20;
      for (int k = 0; k < 16; k++) begin
        taken_before = accepted_count[6];
        post_window(6, far, 1, 1, 0);
        far = far + 32'd10;
        while (accepted_count[6] == taken_before)
          @(posedge core_clk);
        core_wait(k);
        pulse_connectivity_reset(4);
        core_wait(80);
        register_read(12'h00C, data);
        if (int'(data[23:16]) != level && int'(data[23:16]) != level + 1)
          fail($sformatf("crossing %0d: LEVEL %0d after %0d", k, data[23:16], level));
        level = int'(data[23:16]);
        post_window(6, far, 1, 1, 0);
        far = far + 32'd10;
        wait_schedules_empty();
        core_wait(60);
        register_read(12'h00C, data);
        if (int'(data[23:16]) != level + 1)
          fail($sformatf("crossing %0d: an entry after the reset gave LEVEL %0d after %0d", k, data[23:16], level));
        level = int'(data[23:16]);
      end

      // core reset in each core cycle of a crossing
      for (int k = 0; k < 16; k++) begin
        taken_before = accepted_count[7];
        post_window(7, far, 1, 1, 0);
        far = far + 32'd10;
        while (accepted_count[7] == taken_before)
          @(posedge core_clk);
        core_wait(k);
        pulse_core_reset(4);
        wait_llr_ready();
        for (int n = 0; n < 3; n++) begin
          post_window(7, far, 1, 1, 0);
          far = far + 32'd10;
        end
        wait_schedules_empty();
        core_wait(60);
        register_read(12'h00C, data);
        if (data[31:24] != 8'd1 && data[31:24] != 8'd2)
          fail($sformatf("crossing %0d: LEVEL %0d, expected 1 or 2", k, data[31:24]));
      end

      // ring reset in each ring cycle of a read
      for (int k = 0; k < 8; k++) begin
        int id;
        @(negedge ring_clk);
        id = u_ring.post(2'd2, 16'h3000, 32'h0);
        repeat (k) @(posedge ring_clk);
        if (k % 2)
          #(RING_PERIOD_NS / 3.0);
        pulse_ring_reset(4);
        u_ring.wait_done(id);
        register_expect(12'h000, {16'h1DC0, 8'(LANES), 8'h00});
      end
    endtask

    // a write for the node in every ring slot while ring_stream_on is set
    task automatic ring_stream();
      int count;
      count = 0;
      while (ring_stream_on) begin
        if (u_ring.issue_queue.size() == 0) begin
          void'(u_ring.post(2'd1, 16'h3204, 32'h5A00_0000 + 32'(count)));
          count++;
        end
        @(posedge ring_clk);
      end
    endtask

    // requests sampled from first to last are passed on, and the one sampled at the next edge is taken
    function automatic void check_ring_edges(string reset, longint first, longint last);
      bit seen_last;
      bit seen_next;
      seen_last = 1'b0;
      seen_next = 1'b0;
      foreach (u_ring.attempts[index]) begin
        if (u_ring.attempts[index].sampled >= first && u_ring.attempts[index].sampled <= last && u_ring.attempts[index].taken)
          fail($sformatf("%s in test mode: request taken at ring edge %0d, expected passed on at edges %0d to %0d",
                         reset, u_ring.attempts[index].sampled, first, last));
        if (u_ring.attempts[index].sampled == last)
          seen_last = 1'b1;
        if (u_ring.attempts[index].sampled == last + 1) begin
          seen_next = 1'b1;
          if (!u_ring.attempts[index].taken)
            fail($sformatf("%s in test mode: request passed on at ring edge %0d, expected taken", reset, last + 1));
        end
      end
      if (!seen_last || !seen_next)
        fail($sformatf("%s in test mode: no request at ring edge %0d or %0d", reset, last, last + 1));
    endfunction

    task automatic test_test_mode();
      int tags[3][2];
      int taken[4];
      longint release_edge;

      // test mode from power-on, entered while every reset is asserted
      @(posedge core_clk);
      scan_mode = 1'b1;
      u_ring.test_mode = 1'b1;
      u_ring.log_attempts = 1'b1;
      for (int v = 0; v < 3; v++) begin
        tags[v][0] = 2 * below(256);
        tags[v][1] = 2 * below(256) + 1;
      end
      banks_beats(tags);
      for (int p = 0; p < 4; p++) begin
        post_window(p, 32'h2000_0000 + 32'(64 * p), 5, 3, 0);
        post_window(4 + p, 32'h2000_0000 + 32'(64 * p), 5, 3, 0);
      end
      register_post(12'h104, 32'h0000_0312);
      power_on(4);
      wait_llr_ready();
      wait_llr_idle();
      register_fence();
      check_ring_edges("ring reset at power-on", u_ring.ring_release_edge + 2, u_ring.ring_release_edge + 2);
      register_expect(12'h104, 32'h0000_0312);
      register_expect(12'h008, 32'h0);
      register_expect(12'h00C, 32'h0);
      for (int i = 0; i < timeline_count; i++)
        if (accepted_count[i] != 1)
          fail($sformatf("schedule port %0d took %0d entries after the power-on reset, expected 1", i, accepted_count[i]));

      // marking and gates in test mode
      fork
        burst_source();
      join_none
      run_scenario("tests/cases/traffic.hex");
      wait_symbols();
      wait_llr_idle();

      // core reset at several phases of the ring clock, with a request for the node in every ring slot
      for (int k = 0; k < 8; k++) begin
        u_ring.fence();
        core_wait(40);
        u_ring.attempts.delete();
        @(posedge ring_clk);
        ring_stream_on = 1'b1;
        fork
          ring_stream();
        join_none
        #(1.9 * k);
        fork
          pulse_core_reset(20 + 9 * k);
        join_none
        @(negedge core_reset_n);
        if (k == 7) begin
          core_wait(READY_FALL + 1);
          banks_beats(tags);
          for (int p = 0; p < 4; p++) begin
            taken[p] = accepted_count[p];
            post_window(p, 32'h3000_0000 + 32'(64 * p), 5, 3, 0);
          end
        end
        @(posedge core_reset_n);
        repeat (6) @(posedge ring_clk);
        ring_stream_on = 1'b0;
        u_ring.fence();
        check_ring_edges("core reset", u_ring.core_assert_edge + 2, u_ring.core_release_edge + 1);
        foreach (u_ring.attempts[index])
          if (u_ring.attempts[index].sampled == u_ring.core_assert_edge + 1 && !u_ring.attempts[index].taken)
            fail($sformatf("core reset in test mode: request passed on at ring edge %0d, which samples the assertion first",
                           u_ring.attempts[index].sampled));
        wait_llr_ready();
      end
      wait_llr_idle();
      wait_schedules_empty();
      core_wait(40);
      register_expect(12'h008, 32'h0);
      for (int p = 0; p < 4; p++)
        if (accepted_count[p] != taken[p] + 1)
          fail($sformatf("cellular port %0d took %0d entries after the core reset, expected 1", p, accepted_count[p] - taken[p]));

      // connectivity reset, with entries waiting for the first ready cycle
      fork
        pulse_connectivity_reset(4);
      join_none
      @(negedge connectivity_reset_n);
      repeat (READY_FALL + 1) @(posedge connectivity_clk);
      for (int p = 0; p < 4; p++)
        for (int n = 0; n < 4; n++)
          post_window(4 + p, 32'h4000_0000 + 32'(64 * n), 5, 3, 0);
      @(posedge connectivity_reset_n);
      wait_schedules_empty();
      core_wait(60);
      register_expect(12'h00C, 32'h0202_0202);

      // ring reset, with a write waiting for the first ring cycle
      for (int k = 0; k < 3; k++) begin
        u_ring.fence();
        u_ring.attempts.delete();
        fork
          pulse_ring_reset(4 + k);
        join_none
        @(negedge ring_reset_n);
        #(RING_PERIOD_NS / 2.0);
        void'(u_ring.post(2'd1, 16'h3204, 32'h0000_0200 + 32'(k)));
        @(posedge ring_reset_n);
        register_expect(12'h204, 32'h0000_0200 + 32'(k));
        release_edge = u_ring.ring_release_edge;
        check_ring_edges("ring reset", release_edge + 2, release_edge + 2);
      end

      // back to functional mode through all three resets
      scan_mode = 1'b0;
      u_ring.test_mode = 1'b0;
      u_ring.log_attempts = 1'b0;
      fork
        pulse_core_reset(4);
        pulse_connectivity_reset(4);
        pulse_ring_reset(4);
      join
      wait_llr_ready();
      register_expect(12'h000, {16'h1DC0, 8'(LANES), 8'h00});
      register_expect(12'h204, 32'h0);
    endtask

  endclass

  initial begin
    int seed;
    bench_sequence bench;
    random_state = 64'h9E37_79B9_7F4A_7C15;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      random_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    bench = new;
    case (test_name)
      "workload": bench.test_workload();
      "grids": bench.test_grids();
      "timelines": bench.test_timelines();
      "gates": bench.test_gates();
      "ring": bench.test_ring();
      "core_reset": bench.test_core_reset();
      "other_resets": bench.test_other_resets();
      "reset_lengths": bench.test_reset_lengths();
      "test_mode": bench.test_test_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // watchdog
  always @(posedge core_clk) begin
    if (core_edge == WATCHDOG_CYCLES) begin
      fail("watchdog: the run took too long");
      finish_run();
    end
  end

  function automatic void finish_run();
    real llr_rate;
    if (u_ring.errors > 0)
      errors += u_ring.errors;
    if (beats_out > 0) begin
      $display("FIGURE llr_latency_cycles %0d", latency_max);
      if (latency_min != latency_max)
        fail($sformatf("llr latency ranged from %0d to %0d cycles", latency_min, latency_max));
    end
    if (test_name == "workload") begin
      if (measure_last > measure_first && measure_first >= 0) begin
        llr_rate = real'(measure_beats) * real'(LANES) / (real'(measure_last - measure_first + 1) * core_period_ns);
        $display("FIGURE llr_gsps %.6f", llr_rate);
        $display("FIGURE lanes %0d", LANES);
        $display("FIGURE workload_beats %0d", measure_beats);
        $display("FIGURE workload_start_ns %.1f", measure_start_ns);
        $display("FIGURE workload_end_ns %.1f", measure_end_ns);
        if (measure_beats < 2000)
          fail($sformatf("only %0d beats in the measured window", measure_beats));
      end else begin
        fail("no measured window");
      end
    end
    $display("FIGURE cycles %0d", core_edge);
    $display("run %s: %0d beats in, %0d out, %0d gate checks (%0d high), %0d symbols, %0d ring requests taken, %0d passed on",
             test_name, beats_in, beats_out, gate_checks, gate_rises, symbols_done, u_ring.taken, u_ring.passed);
    $display("ring: %0d responses, %0d of them errors, %0d other flits forwarded",
             u_ring.responses, u_ring.error_responses, u_ring.foreign_sent);
    if (ready_rise_cycles > 0)
      $display("llr_in_tready rose %0d cycles after the last core reset", ready_rise_cycles);
    if (errors > 0)
      $display("BENCH FAIL %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  endfunction

endmodule

