module repairs_tb #(
  parameter int LANES = 28,
  parameter int TICK = 14
);

  localparam int DATA_WIDTH = 8 * LANES;
  localparam int TUSER_WIDTH = 11 + 5 * LANES;
  localparam int LATENCY = 7;
  localparam int CLEAR_MAX = 264;
  localparam int ENTRY_SLOTS = 512;
  localparam real CONNECTIVITY_PERIOD_NS = 2.083333;
  localparam real RING_PERIOD_NS = 10.0;
  localparam logic [7:0] LLR_VALUE = 8'd100;

  // clocks

  real    core_period_ns;
  longint core_half_periods;
  logic   core_clk;
  logic   connectivity_clk;
  logic   ring_clk;

  initial begin
    core_period_ns = 0.581287;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    core_half_periods = 0;
    // each edge at the nearest picosecond to its exact time, so that the mean period is the one asked for
    forever begin
      core_half_periods++;
      #(real'(core_half_periods) * core_period_ns / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    connectivity_clk = 1'b0;
    #0.37;
    forever #(CONNECTIVITY_PERIOD_NS / 2.0) connectivity_clk = ~connectivity_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #1.13;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // design

  logic                   core_reset_n;
  logic                   connectivity_reset_n;
  logic                   ring_reset_n;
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
  logic [18:0]            scan_out;

  // The resets reach the design through processes of their own, as in the project's testbench, so that the
  // synchronizers see every change of a reset written from a task.
  logic dut_core_reset_n;
  logic dut_connectivity_reset_n;
  logic dut_ring_reset_n;

  initial begin
    core_reset_n = 1'b0;
    connectivity_reset_n = 1'b0;
    ring_reset_n = 1'b0;
    dut_core_reset_n = 1'b0;
    dut_connectivity_reset_n = 1'b0;
    dut_ring_reset_n = 1'b0;
  end

  always @(posedge core_reset_n or negedge core_reset_n) dut_core_reset_n = core_reset_n;
  always @(posedge connectivity_reset_n or negedge connectivity_reset_n) dut_connectivity_reset_n = connectivity_reset_n;
  always @(posedge ring_reset_n or negedge ring_reset_n) dut_ring_reset_n = ring_reset_n;

  mudanjiang_idc #(
    .LANES (LANES)
  ) dut (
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
    .scan_enable                 (1'b0),
    .scan_mode                   (1'b0),
    .scan_in                     (19'h0),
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

  // edges and cycles: edge m is the m-th rising edge of its clock, and cycle m runs from edge m to edge m+1

  longint core_edge;
  longint connectivity_edge;

  initial begin
    core_edge = 0;
    connectivity_edge = 0;
  end

  // verdict

  string  test_name;
  int     errors;
  longint watchdog_cycles;
  bit     finished;

  initial begin
    errors = 0;
    finished = 1'b0;
    watchdog_cycles = 400_000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
  end

  function automatic void fail(longint cycle, string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    errors += u_ring.errors;
    $display("cycles %0d", core_edge);
    if (errors == 0)
      $display("REPAIRS PASS %s", test_name);
    else
      $display("REPAIRS FAIL %s: %0d errors", test_name, errors);
    $finish;
  endfunction

  // a phase that never comes ends the run
  function automatic void abort(string text);
    fail(core_edge, text);
    finish_run();
  endfunction

  logic [63:0] random_state;

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  always @(posedge core_clk) begin
    if (core_edge == watchdog_cycles)
      abort("watchdog: the run took too long");
  end

  // sample counter, from the syncs that the bench sends

  longint      sync_edge;
  logic [31:0] sync_value;
  bit          sync_request;
  logic [31:0] sync_request_tick;

  initial begin
    sync_edge = 0;
    sync_value = 32'h0;
    sync_request = 1'b0;
    sync_request_tick = 32'h0;
  end

  // After a sync of S sampled at edge n the counter holds S + k in cycles n+1+Tk to n+T(k+1), and the gates
  // show it one cycle later, in cycles n+2+Tk to n+1+T(k+1).
  function automatic longint counter_cycle(logic [31:0] tick);
    return sync_edge + 1 + longint'(TICK) * longint'($signed(tick - sync_value));
  endfunction

  function automatic longint gate_cycle(logic [31:0] tick);
    return counter_cycle(tick) + 1;
  endfunction

  function automatic logic [31:0] counter_in(longint cycle);
    return sync_value + 32'((cycle - sync_edge - 1) / TICK);
  endfunction

  // schedule entries, one ring of slots per port: 0 to 3 cellular, 4 to 7 connectivity

  logic [63:0] entry_store[8][ENTRY_SLOTS];
  int          entry_head[8];
  int          entry_count[8];
  bit          flood_cellular;
  bit          flood_connectivity;

  initial begin
    for (int port = 0; port < 8; port++) begin
      entry_head[port] = 0;
      entry_count[port] = 0;
    end
    flood_cellular = 1'b0;
    flood_connectivity = 1'b0;
  end

  function automatic logic [63:0] entry(logic [31:0] start, int duration, int power_class, int group);
    return {4'h0, 4'(group), 4'(power_class), 20'(duration), start};
  endfunction

  function automatic void post_entry(int port, logic [63:0] value);
    if (entry_count[port] == ENTRY_SLOTS) begin
      fail(core_edge, $sformatf("bench: entry queue of port %0d overflows", port));
      return;
    end
    entry_store[port][(entry_head[port] + entry_count[port]) % ENTRY_SLOTS] = value;
    entry_count[port]++;
  endfunction

  // llr beats

  typedef struct {
    longint                 sampled;
    logic [TUSER_WIDTH-1:0] user;
    logic [DATA_WIDTH-1:0]  expected;
    int                     check;
    longint                 due;
  } flight_t;

  flight_t flights[$];

  // words read by recorded beats
  localparam int WORD_KEEP = 0;
  localparam int WORD_ERASE = 1;
  localparam int WORD_OTHER = 2;

  longint  read_edges[$];
  int      read_words[$];
  bit      flood_llr;
  bit      source_on;
  int      source_victim;
  int      source_symbol;
  longint  source_from;
  longint  source_until;
  // 0 no check, 1 every lane keeps its llr, 2 every lane erased, 3 and 4 as 1 and 2 but only counted by victim,
  // 5 every lane erased, counted by symbol, 6 the word read recorded for each beat
  int      source_check;
  int      beat_count;
  // beats of victims 0 to 2 in turn, one in every cycle
  bit      source_all;
  // beats of one victim and symbol in every cycle
  bit      source_every;
  // beats of the hold runs, each held until it is taken
  bit      stream_on;
  bit      stream_waiting;
  int      stream_victim;
  longint  stream_until;
  longint  stream_due;
  longint  name_from[$];
  int      name_symbol[$];

  initial begin
    flood_llr = 1'b0;
    source_on = 1'b0;
    source_victim = 0;
    source_symbol = 0;
    source_from = 0;
    source_until = 0;
    source_check = 0;
    beat_count = 0;
    source_all = 1'b0;
    source_every = 1'b0;
    stream_on = 1'b0;
    stream_waiting = 1'b0;
    stream_victim = 0;
    stream_until = 0;
    stream_due = 0;
  end

  // reset sampling, per edge

  longint core_low_run;
  longint core_low_edges;
  longint core_assert_edge;
  longint connectivity_low_run;
  longint connectivity_low_edges;
  longint connectivity_assert_edge;
  // first edge after a that is checked: 0 checks edge a itself
  int     reset_check_from;
  bit     reset_watch;
  int     reset_transfers;
  string  reset_seen;

  initial begin
    core_low_run = 0;
    core_low_edges = 0;
    core_assert_edge = 0;
    connectivity_low_run = 0;
    connectivity_low_edges = 0;
    connectivity_assert_edge = 0;
    reset_check_from = 0;
    void'($value$plusargs("ready_from=%d", reset_check_from));
    reset_watch = 1'b0;
    reset_transfers = 0;
    reset_seen = "";
  end

  function automatic void reset_transfer(string port, string clock, longint edge_number, longint first_low);
    if (edge_number - first_low < reset_check_from) begin
      reset_seen = {reset_seen, $sformatf(" %s@a+%0d(unchecked)", port, edge_number - first_low)};
      return;
    end
    reset_transfers++;
    reset_seen = {reset_seen, $sformatf(" %s@a+%0d", port, edge_number - first_low)};
    fail(core_edge, $sformatf("%s transfer at %s edge %0d (edge a+%0d, a = %0d) with the reset sampled low", port,
                              clock, edge_number, edge_number - first_low, first_low));
  endfunction

  // Every transfer is judged at the rising edge from the values just before it: the design's registers take
  // their new values after the bench's process has read them.
  always @(posedge core_clk) begin
    flight_t flight;
    core_edge = core_edge + 1;
    if (!core_reset_n) begin
      if (core_low_run == 0)
        core_assert_edge = core_edge;
      core_low_run++;
      core_low_edges = core_low_run;
    end else begin
      core_low_run = 0;
    end

    if (llr_in_tvalid === 1'b1 && llr_in_tready === 1'b1) begin
      if (reset_watch && !core_reset_n)
        reset_transfer("llr_in", "core", core_edge, core_assert_edge);
      if (!flood_llr) begin
        flight.sampled = core_edge;
        flight.user = llr_in_tuser;
        flight.check = source_check;
        flight.expected = source_check == 2 || source_check == 4 || source_check == 5 ? '0 : llr_in_tdata;
        flight.due = stream_due;
        flights.push_back(flight);
        beat_count++;
        stream_waiting = 1'b0;
      end
    end

    for (int port = 0; port < 4; port++) begin
      if (cellular_schedule_valid[port] === 1'b1 && cellular_schedule_ready[port] === 1'b1) begin
        if (reset_watch && !core_reset_n)
          reset_transfer($sformatf("cellular_schedule[%0d]", port), "core", core_edge, core_assert_edge);
        if (!flood_cellular && entry_count[port] > 0) begin
          entry_head[port] = (entry_head[port] + 1) % ENTRY_SLOTS;
          entry_count[port]--;
        end
      end
    end
  end

  always @(posedge connectivity_clk) begin
    connectivity_edge = connectivity_edge + 1;
    if (!connectivity_reset_n) begin
      if (connectivity_low_run == 0)
        connectivity_assert_edge = connectivity_edge;
      connectivity_low_run++;
      connectivity_low_edges = connectivity_low_run;
    end else begin
      connectivity_low_run = 0;
    end
    for (int port = 0; port < 4; port++) begin
      if (connectivity_schedule_valid[port] === 1'b1 && connectivity_schedule_ready[port] === 1'b1) begin
        if (reset_watch && !connectivity_reset_n)
          reset_transfer($sformatf("connectivity_schedule[%0d]", port), "connectivity", connectivity_edge,
                         connectivity_assert_edge);
        if (!flood_connectivity && entry_count[4 + port] > 0) begin
          entry_head[4 + port] = (entry_head[4 + port] + 1) % ENTRY_SLOTS;
          entry_count[4 + port]--;
        end
      end
    end
  end

  // drivers, at the falling edges

  initial begin
    llr_in_tvalid = 1'b0;
    llr_in_tdata = '0;
    llr_in_tuser = '0;
    cellular_schedule_valid = 4'h0;
    cellular_schedule_data = '0;
    connectivity_schedule_valid = 4'h0;
    connectivity_schedule_data = '0;
    time_sync_valid = 1'b0;
    time_sync_tick = 32'h0;
    random_state = 64'h9E37_79B9_7F4A_7C15;
    reenable_past = 1'b0;
  end

  function automatic void make_beat(int victim, int symbol, bit keep_value);
    logic [63:0] noise;
    llr_in_tuser = '0;
    llr_in_tuser[1:0] = 2'(victim);
    llr_in_tuser[10:2] = 9'(symbol);
    // the lanes walk over all 32 subbands from beat to beat
    for (int lane = 0; lane < LANES; lane++) begin
      llr_in_tuser[11 + 5 * lane +: 5] = 5'(lane + 4 * beat_count);
      noise = next_random();
      llr_in_tdata[8 * lane +: 8] = keep_value ? LLR_VALUE : noise[7:0];
    end
  endfunction

  // A beat of the hold runs stays on the port until it is taken. A new one names the symbol named last by
  // the edge that samples it.
  function automatic void stream_beat(longint sampling);
    int symbol;
    symbol = -1;
    for (int index = 0; index < name_from.size(); index++)
      if (name_from[index] <= sampling) begin
        symbol = name_symbol[index];
        stream_due = name_from[index];
      end
    llr_in_tvalid = 1'b1;
    llr_in_tuser = '0;
    llr_in_tuser[1:0] = 2'(stream_victim);
    llr_in_tuser[10:2] = 9'(symbol);
    for (int lane = 0; lane < LANES; lane++) begin
      llr_in_tuser[11 + 5 * lane +: 5] = 5'(lane % 32);
      llr_in_tdata[8 * lane +: 8] = LLR_VALUE;
    end
    stream_waiting = 1'b1;
  endfunction

  always @(negedge core_clk) begin
    logic [63:0] noise;
    // the edge that samples what is driven now
    longint sampling;
    sampling = core_edge + 1;

    noise = next_random();
    if (flood_llr && core_edge > 4) begin
      llr_in_tvalid = 1'b1;
      make_beat(3, int'(noise[20:12]), 1'b0);
    end else if (stream_on && stream_waiting) begin
      llr_in_tvalid = 1'b1;
    end else if (stream_on && name_from.size() > 0 && sampling >= name_from[0] && sampling <= stream_until
                 && sampling % 4000 != 0) begin
      stream_beat(sampling);
    end else if (source_on && sampling >= source_from && sampling <= source_until
                 && (noise[40] || source_all || source_every)) begin
      llr_in_tvalid = 1'b1;
      make_beat(source_all ? beat_count % 3 : source_victim, source_symbol, 1'b1);
    end else begin
      llr_in_tvalid = 1'b0;
    end

    for (int port = 0; port < 4; port++) begin
      if (flood_cellular && core_edge > 4) begin
        cellular_schedule_valid[port] = 1'b1;
        cellular_schedule_data[64 * port +: 64] = entry(32'h0, 1, 0, 0);
      end else if (!flood_cellular && entry_count[port] > 0) begin
        cellular_schedule_valid[port] = 1'b1;
        cellular_schedule_data[64 * port +: 64] = entry_store[port][entry_head[port]];
      end else begin
        cellular_schedule_valid[port] = 1'b0;
      end
    end

    time_sync_valid = 1'b0;
    if (sync_request) begin
      time_sync_valid = 1'b1;
      time_sync_tick = sync_request_tick;
      sync_edge = sampling;
      sync_value = sync_request_tick;
      sync_request = 1'b0;
    end
  end

  always @(negedge connectivity_clk) begin
    for (int port = 0; port < 4; port++) begin
      if (flood_connectivity && connectivity_edge > 4) begin
        connectivity_schedule_valid[port] = 1'b1;
        connectivity_schedule_data[64 * port +: 64] = entry(32'h0, 1, 0, 0);
      end else if (!flood_connectivity && entry_count[4 + port] > 0) begin
        connectivity_schedule_valid[port] = 1'b1;
        connectivity_schedule_data[64 * port +: 64] = entry_store[4 + port][entry_head[4 + port]];
      end else begin
        connectivity_schedule_valid[port] = 1'b0;
      end
    end
  end

  // llr outputs: a beat sampled at edge e is on the outputs in cycle e+6 (a latency of seven cycles)

  bit     outputs_checked;
  int     bad_beats;
  longint bad_first;
  longint bad_last;
  int     bad_run;
  longint run_first;
  longint run_reference;
  string  run_label;
  int     beats_checked;
  // beats counted by victim, the wrong ones and the edge of the last of those
  int     victim_beats[4];
  int     victim_wrong[4];
  longint victim_wrong_last[4];

  initial begin
    outputs_checked = 1'b0;
    bad_beats = 0;
    bad_first = -1;
    bad_last = -1;
    bad_run = 0;
    run_first = 0;
    run_reference = 0;
    run_label = "";
    beats_checked = 0;
  end

  // beats of the hold runs by symbol: count, wrong ones, and the first and last wrong sampled after the
  // symbol was named
  int     hold_beats[512];
  int     hold_wrong[512];
  longint hold_first_late[512];
  longint hold_last_late[512];
  int     hold_checked;

  function automatic void hold_clear();
    for (int symbol = 0; symbol < 512; symbol++) begin
      hold_beats[symbol] = 0;
      hold_wrong[symbol] = 0;
      hold_first_late[symbol] = -1;
      hold_last_late[symbol] = -1;
    end
    hold_checked = 0;
  endfunction

  function automatic void hold_beat(flight_t flight, bit wrong);
    int symbol;
    symbol = int'(flight.user[10:2]);
    hold_checked++;
    hold_beats[symbol]++;
    if (!wrong)
      return;
    errors++;
    if (hold_wrong[symbol] == 0) begin
      hold_first_late[symbol] = flight.sampled - flight.due;
      $display("ERROR cycle %0d: %s: beat of symbol %0d sampled at edge %0d, %0d cycles after the symbol was named, reads %0d on lane 0, expected 0",
               flight.sampled + LATENCY - 1, run_label, symbol, flight.sampled, flight.sampled - flight.due,
               $signed(llr_out_tdata[7:0]));
    end
    hold_wrong[symbol]++;
    hold_last_late[symbol] = flight.sampled - flight.due;
  endfunction

  // consecutive wrong beats are printed as one error line that names the edges of the first and the last;
  // each beat counts as an error
  function automatic void close_bad_run();
    if (bad_run == 0)
      return;
    $display("ERROR cycle %0d: %s: %0d consecutive beats sampled at edges %0d to %0d (reference +%0d to +%0d) read a wrong word",
             bad_last + LATENCY - 1, run_label, bad_run, run_first, bad_last, run_first - run_reference,
             bad_last - run_reference);
    bad_run = 0;
  endfunction

  always @(negedge core_clk) begin
    flight_t flight;
    bit      wrong;
    if (outputs_checked && llr_out_tvalid === 1'b1) begin
      while (flights.size() > 0 && flights[0].sampled + LATENCY - 1 < core_edge) begin
        fail(core_edge, $sformatf("beat sampled at edge %0d never appeared", flights[0].sampled));
        void'(flights.pop_front());
      end
      if (flights.size() == 0 || flights[0].sampled + LATENCY - 1 != core_edge) begin
        fail(core_edge, "llr output beat with none due in this cycle");
      end else begin
        flight = flights.pop_front();
        if (llr_out_tuser !== flight.user)
          fail(core_edge, $sformatf("llr_out_tuser %h, expected %h", llr_out_tuser, flight.user));
        if (flight.check == 6) begin
          read_edges.push_back(flight.sampled);
          read_words.push_back(llr_out_tdata === flight.expected ? WORD_KEEP : llr_out_tdata === '0 ? WORD_ERASE
                               : WORD_OTHER);
        end else if (flight.check == 5) begin
          hold_beat(flight, llr_out_tdata !== flight.expected);
        end else if (flight.check >= 3) begin
          victim_beats[flight.user[1:0]]++;
          if (llr_out_tdata !== flight.expected) begin
            victim_wrong[flight.user[1:0]]++;
            victim_wrong_last[flight.user[1:0]] = flight.sampled;
          end
        end else if (flight.check != 0) begin
          beats_checked++;
          wrong = llr_out_tdata !== flight.expected;
          if (wrong) begin
            errors++;
            bad_beats++;
            if (bad_first < 0)
              bad_first = flight.sampled;
            if (bad_run == 0)
              run_first = flight.sampled;
            if (bad_run == 0)
              $display("  first of a run: beat sampled at edge %0d, lane 0 reads %0d, expected %0d", flight.sampled,
                       $signed(llr_out_tdata[7:0]), $signed(flight.expected[7:0]));
            bad_run++;
            bad_last = flight.sampled;
          end else begin
            close_bad_run();
          end
        end
      end
    end else if (outputs_checked) begin
      while (flights.size() > 0 && flights[0].sampled + LATENCY - 1 < core_edge) begin
        fail(core_edge, $sformatf("beat sampled at edge %0d never appeared", flights[0].sampled));
        void'(flights.pop_front());
      end
    end
  end

  // gate history

  bit     gate_recording;
  logic   gate_history[longint];

  initial gate_recording = 1'b0;

  always @(negedge core_clk) begin
    if (gate_recording)
      gate_history[core_edge] = blank_gate[0];
  end

  // waits

  task automatic wait_cycle(longint cycle);
    while (core_edge < cycle)
      @(negedge core_clk);
  endtask

  task automatic core_wait(int cycles);
    wait_cycle(core_edge + cycles);
  endtask

  task automatic wait_llr_ready(string what);
    longint limit;
    limit = core_edge + 4 * CLEAR_MAX;
    while (!(core_reset_n && llr_in_tready === 1'b1 && cellular_schedule_ready === 4'hF)) begin
      @(negedge core_clk);
      if (core_edge > limit)
        abort($sformatf("%s: llr_in_tready and cellular_schedule_ready never rose", what));
    end
  endtask

  task automatic wait_connectivity_ready(string what);
    longint limit;
    limit = core_edge + 4 * CLEAR_MAX;
    while (connectivity_schedule_ready !== 4'hF) begin
      @(negedge core_clk);
      if (core_edge > limit)
        abort($sformatf("%s: connectivity_schedule_ready never rose", what));
    end
  endtask

  // the port's entries are all transferred, and had time to cross into its timeline
  task automatic wait_port_empty(int port, longint deadline, string what);
    while (entry_count[port] > 0) begin
      @(negedge core_clk);
      if (core_edge > deadline)
        abort($sformatf("%s: port %0d still holds %0d entries at cycle %0d", what, port, entry_count[port], deadline));
    end
    // a connectivity entry reaches its timeline within four connectivity cycles and six core cycles
    core_wait(port < 4 ? 4 : 8 + int'($ceil(4.0 * CONNECTIVITY_PERIOD_NS / core_period_ns)));
  endtask

  task automatic sync_now(logic [31:0] tick);
    sync_request_tick = tick;
    sync_request = 1'b1;
    while (sync_request)
      @(negedge core_clk);
  endtask

  task automatic register_write(logic [11:0] offset, logic [31:0] data);
    u_ring.write({4'h3, offset}, data);
    // a write takes effect within 16 core cycles and 4 ring cycles after it is taken
    core_wait(20);
  endtask

  task automatic power_on();
    fork
      begin
        repeat (8) @(posedge core_clk);
        #(core_period_ns / 4.0);
        core_reset_n = 1'b1;
      end
      begin
        repeat (8) @(posedge connectivity_clk);
        #(CONNECTIVITY_PERIOD_NS / 4.0);
        connectivity_reset_n = 1'b1;
      end
      begin
        repeat (8) @(posedge ring_clk);
        #(RING_PERIOD_NS / 4.0);
        ring_reset_n = 1'b1;
      end
    join
    wait_llr_ready("power-on");
    wait_connectivity_ready("power-on");
    repeat (6) @(posedge ring_clk);
    core_wait(10);
  endtask

  // minimum reset length: four cycles of the reset's own clock, as the interface specification rounds it up
  // to a tenth of a nanosecond (2.4 ns for the core at 581.287 ps, 8.4 ns for the connectivity clock)
  function automatic real minimum_reset_ns(real period_ns);
    return $ceil(4.0 * period_ns * 10.0 - 0.001) / 10.0;
  endfunction

  // ready_reset
  //
  // Valids are held high, and a reset is asserted at points spread evenly over one cycle of its clock, at
  // (i + 0.5) / points of the period after a rising edge. Edge a is the first edge that samples the reset
  // low. A ready is low while the logic behind the port is in reset, so no transfer may happen at edge a or
  // at any later edge that still samples the reset low.

  task automatic ready_reset();
    int  points;
    real offset_ns;
    real hold_ns;
    points = 30;
    void'($value$plusargs("points=%d", points));
    if (points < 10)
      points = 10;

    power_on();
    flood_llr = 1'b1;
    flood_cellular = 1'b1;
    flood_connectivity = 1'b1;

    hold_ns = minimum_reset_ns(core_period_ns);
    $display("core_reset_n: %0d points, held %.3f ns", points, hold_ns);
    for (int point = 0; point < points; point++) begin
      wait_llr_ready($sformatf("core point %0d", point));
      // a cellular port takes 132 entries before its timeline is full, so the reset comes well before that
      core_wait(6 + point % 7);
      offset_ns = (real'(point) + 0.5) / real'(points) * core_period_ns;
      @(posedge core_clk);
      #(offset_ns);
      reset_seen = "";
      reset_watch = 1'b1;
      core_reset_n = 1'b0;
      #(hold_ns);
      core_reset_n = 1'b1;
      @(negedge core_clk);
      reset_watch = 1'b0;
      $display("core point %0d, %.3f of a cycle: a = %0d, %0d edges low, transfers:%s", point,
               offset_ns / core_period_ns, core_assert_edge, core_low_edges,
               reset_seen == "" ? " none" : reset_seen);
    end
    wait_llr_ready("after the core points");

    hold_ns = minimum_reset_ns(CONNECTIVITY_PERIOD_NS);
    $display("connectivity_reset_n: %0d points, held %.3f ns", points, hold_ns);
    for (int point = 0; point < points; point++) begin
      // a core reset first empties the timelines, which no counter drains, so that the ports stay ready
      @(posedge core_clk);
      #(core_period_ns / 3.0);
      core_reset_n = 1'b0;
      #(minimum_reset_ns(core_period_ns));
      core_reset_n = 1'b1;
      wait_llr_ready($sformatf("connectivity point %0d", point));
      wait_connectivity_ready($sformatf("connectivity point %0d", point));
      repeat (3 + point % 5) @(posedge connectivity_clk);
      offset_ns = (real'(point) + 0.5) / real'(points) * CONNECTIVITY_PERIOD_NS;
      @(posedge connectivity_clk);
      #(offset_ns);
      reset_seen = "";
      reset_watch = 1'b1;
      connectivity_reset_n = 1'b0;
      #(hold_ns);
      connectivity_reset_n = 1'b1;
      @(negedge connectivity_clk);
      reset_watch = 1'b0;
      $display("connectivity point %0d, %.3f of a cycle: a = %0d, %0d edges low, transfers:%s", point,
               offset_ns / CONNECTIVITY_PERIOD_NS, connectivity_assert_edge, connectivity_low_edges,
               reset_seen == "" ? " none" : reset_seen);
    end
    wait_connectivity_ready("after the connectivity points");
    flood_llr = 1'b0;
    flood_cellular = 1'b0;
    flood_connectivity = 1'b0;
    $display("ready_reset: %0d transfers with a reset sampled low", reset_transfers);
  endtask

  // gate checks from the recorded history

  // Checks blank_gate[0] at value in cycles first to last, prints every run of wrong cycles, and counts each
  // wrong cycle as an error.
  function automatic void expect_gate(longint first, longint last, logic value, string what);
    longint wrong_from;
    wrong_from = -1;
    for (longint cycle = first; cycle <= last + 1; cycle++) begin
      if (cycle <= last && (!gate_history.exists(cycle) || gate_history[cycle] !== value)) begin
        errors++;
        if (wrong_from < 0)
          wrong_from = cycle;
      end else if (wrong_from >= 0) begin
        $display("ERROR cycle %0d: %s: blank_gate[0] is %b in cycles %0d to %0d (%0d cycles), expected %b in cycles %0d to %0d",
                 wrong_from, what, !value, wrong_from, cycle - 1, cycle - wrong_from, value, first, last);
        wrong_from = -1;
      end
    end
  endfunction

  // first cycle from first to last with the gate high, or -1
  function automatic longint first_high(longint first, longint last);
    for (longint cycle = first; cycle <= last; cycle++)
      if (gate_history.exists(cycle) && gate_history[cycle] === 1'b1)
        return cycle;
    return -1;
  endfunction

  function automatic longint first_low(longint first, longint last);
    for (longint cycle = first; cycle <= last; cycle++)
      if (!gate_history.exists(cycle) || gate_history[cycle] !== 1'b1)
        return cycle;
    return -1;
  endfunction

  function automatic string rise_text(longint rise, longint due);
    if (rise < 0)
      return "never rose";
    if (rise == due)
      return $sformatf("rose in cycle %0d, on time", rise);
    if (rise > due)
      return $sformatf("rose in cycle %0d, %0d cycles late", rise, rise - due);
    return $sformatf("rose in cycle %0d, %0d cycles early", rise, due - rise);
  endfunction

  logic [31:0] case_base;

  task automatic gates_setup();
    power_on();
    // GATE_CONFIG[0]: every timeline, class_min 0
    register_write(12'h100, 32'h0000_00FF);
    case_base = 32'h2000_0000;
  endtask

  function automatic string timeline_name(int port);
    return port < 4 ? "cellular timeline 0" : "connectivity timeline 4";
  endfunction

  // zero_windows
  //
  // A sync of S at edge n, then about 40 ticks ahead: [s-6, s) class 15, k windows of start s and duration 0,
  // W = [s+d, s+d+4) class 15, with d = 1 unless +w_start sets it. Duration 0 is never active, so the window
  // two places ahead of W ends at s, and W starts at least one tick after it: W is exact. Tick t is on the
  // gates in cycles n+2+T(t-S) to n+1+T(t+1-S), so the gate is high from cycle n+2+T(s+d-S) through
  // n+1+T(s+d+4-S), the last cycle of tick s+d+3, and low in ticks s to s+d-1 and in tick s+d+4. The first
  // window is alone ahead of the rest and also exact (ticks s-6 to s-1).

  int zero_delay;

  task automatic zero_windows_case(int port, int zeros);
    logic [31:0] start;
    logic [31:0] s;
    logic [31:0] w;
    longint      rise;
    longint      fall;
    string       what;
    what = $sformatf("zero_windows %s k=%0d", timeline_name(port), zeros);
    start = case_base;
    case_base += 32'd1000;
    gate_history.delete();
    gate_recording = 1'b1;
    sync_now(start);
    s = start + 32'd46;
    w = s + 32'(zero_delay);
    post_entry(port, entry(s - 32'd6, 6, 15, 0));
    for (int index = 0; index < zeros; index++)
      post_entry(port, entry(s, 0, 15, 0));
    post_entry(port, entry(w, 4, 15, 0));
    wait_port_empty(port, gate_cycle(s - 32'd6) - 40, what);
    wait_cycle(gate_cycle(w + 32'd6) + 2);
    gate_recording = 1'b0;

    expect_gate(gate_cycle(start), gate_cycle(s - 32'd6) - 1, 1'b0, {what, ", ticks before the first window"});
    expect_gate(gate_cycle(s - 32'd6), gate_cycle(s) - 1, 1'b1, {what, ", first window [s-6, s)"});
    expect_gate(gate_cycle(s), gate_cycle(w) - 1, 1'b0, {what, ", ticks from s to W"});
    expect_gate(gate_cycle(w), gate_cycle(w + 32'd4) - 1, 1'b1,
                {what, $sformatf(", W = [s+%0d, s+%0d)", zero_delay, zero_delay + 4)});
    expect_gate(gate_cycle(w + 32'd4), gate_cycle(w + 32'd5) - 1, 1'b0, {what, ", tick after W"});

    rise = first_high(gate_cycle(w), gate_cycle(w + 32'd6) - 1);
    fall = rise < 0 ? -1 : first_low(rise, gate_cycle(w + 32'd6) - 1);
    $display("%s: sync edge %0d, W due in cycles %0d to %0d, %s%s", what, sync_edge, gate_cycle(w),
             gate_cycle(w + 32'd4) - 1, rise_text(rise, gate_cycle(w)),
             rise < 0 ? "" : $sformatf(", fell in cycle %0d", fall));
  endtask

  task automatic zero_windows();
    int zeros;
    int zeros_max;
    int ports[$];
    string which;
    gates_setup();
    zero_delay = 1;
    void'($value$plusargs("w_start=%d", zero_delay));
    if (zero_delay < 1)
      zero_delay = 1;
    which = "both";
    void'($value$plusargs("timeline=%s", which));
    if (which != "connectivity")
      ports.push_back(0);
    if (which != "cellular")
      ports.push_back(4);
    if ($value$plusargs("k=%d", zeros)) begin
      foreach (ports[index])
        zero_windows_case(ports[index], zeros);
    end else begin
      zeros_max = 3;
      void'($value$plusargs("kmax=%d", zeros_max));
      for (int count = 0; count <= zeros_max; count++)
        foreach (ports[index])
          zero_windows_case(ports[index], count);
    end
  endtask

  // forward_sync
  //
  // N windows [f+8j, f+8j+4), j = 0 to N-1, then W = [X+d, X+d+5) with d = 1 unless +w_start sets it, all
  // in the timeline before the counter reaches f. A sync then loads X at edge n, past the end of every one of
  // the N, which have ended and are dropped. W starts more than a tick after the window two places ahead of
  // it, so it is exact: the gate is low in tick X+d-1, high from cycle n+2+Td through n+1+T(d+5), and low in
  // tick X+d+5. With d = 1 that is cycles n+2+T to n+1+6T.

  int forward_settle;
  int forward_delay;

  task automatic forward_sync_case(int port, int queued);
    logic [31:0] start;
    logic [31:0] first;
    logic [31:0] target;
    logic [31:0] delay;
    longint      rise;
    longint      fall;
    string       what;
    what = $sformatf("forward_sync %s N=%0d", timeline_name(port), queued);
    start = case_base;
    case_base += 32'd2000;
    sync_now(start);
    first = start + 32'd40 + 32'(queued);
    target = first + 32'(8 * queued + 16);
    delay = 32'(forward_delay);
    for (int index = 0; index < queued; index++)
      post_entry(port, entry(first + 32'(8 * index), 4, 15, 0));
    post_entry(port, entry(target + delay, 5, 15, 0));
    wait_port_empty(port, gate_cycle(first) - 40, what);
    // the tracker has taken its two windows before the sync, unless +settle asks for less
    core_wait(forward_settle);
    if (core_edge + 4 >= counter_cycle(first))
      abort($sformatf("%s: the counter reaches f before the sync", what));

    gate_history.delete();
    gate_recording = 1'b1;
    sync_now(target);
    wait_cycle(gate_cycle(target + delay + 32'd6) + 2);
    gate_recording = 1'b0;

    expect_gate(gate_cycle(target + delay - 32'd1), gate_cycle(target + delay) - 1, 1'b0,
                {what, ", tick before W"});
    expect_gate(gate_cycle(target + delay), gate_cycle(target + delay + 32'd5) - 1, 1'b1,
                {what, $sformatf(", W = [X+%0d, X+%0d)", forward_delay, forward_delay + 5)});
    expect_gate(gate_cycle(target + delay + 32'd5), gate_cycle(target + delay + 32'd6) - 1, 1'b0,
                {what, ", tick after W"});

    rise = first_high(gate_cycle(target + delay), gate_cycle(target + delay + 32'd6) - 1);
    fall = rise < 0 ? -1 : first_low(rise, gate_cycle(target + delay + 32'd6) - 1);
    $display("%s: sync edge %0d, W due in cycles %0d to %0d, %s%s", what, sync_edge, gate_cycle(target + delay),
             gate_cycle(target + delay + 32'd5) - 1, rise_text(rise, gate_cycle(target + delay)),
             rise < 0 ? "" : $sformatf(", fell in cycle %0d", fall));
    // the timeline is left empty for the next case
    wait_cycle(gate_cycle(target + delay + 32'd6) + 20 * TICK + 10 * queued);
  endtask

  task automatic forward_sync();
    int queued;
    int queued_max;
    int ports[$];
    string which;
    gates_setup();
    forward_settle = 40;
    void'($value$plusargs("settle=%d", forward_settle));
    forward_delay = 1;
    void'($value$plusargs("w_start=%d", forward_delay));
    if (forward_delay < 1)
      forward_delay = 1;
    which = "both";
    void'($value$plusargs("timeline=%s", which));
    if (which != "connectivity")
      ports.push_back(0);
    if (which != "cellular")
      ports.push_back(4);
    if ($value$plusargs("n=%d", queued)) begin
      foreach (ports[index])
        forward_sync_case(ports[index], queued);
    end else begin
      queued_max = 4;
      void'($value$plusargs("nmax=%d", queued_max));
      for (int count = 1; count <= queued_max; count++)
        foreach (ports[index])
          forward_sync_case(ports[index], count);
    end
  endtask

  // symbol grids
  //
  // L = 256 and R = E = N = 0, so B(k) = B0 + 256k. A beat for symbol k is due to read its symbol's final
  // codes from the cycle that the counter first shows B(k+1) plus due cycles (32 in the specification).

  localparam int SYMBOL_TICKS = 256;

  function automatic logic [11:0] grid_register(int victim, int offset);
    return 12'(12'h200 + 12'h100 * victim + offset);
  endfunction

  // ticks that one register write takes through the ring
  int write_ticks;

  task automatic grid_configure(int victim);
    longint started;
    register_write(grid_register(victim, 12'h00), 32'h0);
    register_write(grid_register(victim, 12'h08), 32'(SYMBOL_TICKS));
    register_write(grid_register(victim, 12'h0C), 32'h0);
    // MARK_CONFIG: every timeline, erase_min 0
    register_write(grid_register(victim, 12'h10), 32'h0000_00FF);
    for (int index = 0; index < 8; index++) begin
      started = core_edge;
      register_write(grid_register(victim, 12'h40 + 4 * index), 32'h1F00_1F00);
      write_ticks = int'((core_edge - started + TICK - 1) / TICK);
    end
  endtask

  // Beats of one victim and symbol number, LLR 100 on every lane, in about half the cycles from edge from
  // to edge to, each checked against check.
  task automatic send_beats(int victim, int symbol, longint from, longint to, int check, string label,
                            longint reference);
    if (core_edge + 1 > from)
      abort($sformatf("%s: beats due from edge %0d, which has passed", label, from));
    wait_cycle(from - 2);
    close_bad_run();
    bad_beats = 0;
    bad_first = -1;
    bad_last = -1;
    beats_checked = 0;
    run_label = label;
    run_reference = reference;
    source_victim = victim;
    source_symbol = symbol;
    source_from = from;
    source_until = to;
    source_check = check;
    source_on = 1'b1;
    outputs_checked = 1'b1;
    wait_cycle(to + LATENCY + 2);
    source_on = 1'b0;
    close_bad_run();
  endtask

  function automatic void beats_summary(string label, int bad, longint first, longint last, int checked,
                                        longint reference);
    if (bad == 0)
      $display("%s: %0d beats checked, all as expected", label, checked);
    else
      $display("%s: %0d of %0d beats wrong, sampled from edge %0d to %0d (reference +%0d to +%0d)", label, bad,
               checked, first, last, first - reference, last - reference);
  endfunction

  int grid_due;
  int beat_cycles;
  bit reenable_past;

  // grid_step
  //
  // B0 40 ticks ahead of the counter, one window [B0+10, B0+110) of class 15 erases symbol 0 on every
  // subband. Symbol 0 is final 32 cycles after the counter first shows B(1); beats of symbol 0 then read 0,
  // which shows that the erase is in the store at address 0. In symbol 2 a sync loads B(513)-20 at edge n,
  // and the counter first shows B(513) in cycle c = n+1+20T. Symbol 512 has no window, so from cycle c+due
  // every beat of symbol number 0 reads keep, 100 on every lane.

  task automatic grid_step_case(int victim);
    logic [31:0] start;
    logic [31:0] grid_start;
    longint      shown;
    string       label;
    label = $sformatf("grid_step victim %0d", victim);
    start = case_base;
    case_base += 32'h0010_0000;
    sync_now(start);
    core_wait(4);
    grid_configure(victim);
    // about 40 ticks ahead when the enable, two writes later, takes effect
    grid_start = counter_in(core_edge) + 32'd40 + 32'(2 * write_ticks);
    register_write(grid_register(victim, 12'h04), grid_start);
    register_write(grid_register(victim, 12'h00), 32'h1);
    if (core_edge + 5 * TICK > counter_cycle(grid_start))
      abort($sformatf("%s: the grid was enabled less than 5 ticks before B0", label));
    $display("%s: B0 %h, enabled %0d ticks ahead of it", label, grid_start,
             (counter_cycle(grid_start) - core_edge) / TICK);
    post_entry(0, entry(grid_start + 32'd10, 100, 15, 0));

    // symbol 0 erased and final
    shown = counter_cycle(grid_start + 32'(SYMBOL_TICKS));
    send_beats(victim, 0, shown + 32, shown + 32 + 200, 2, {label, ", symbol 0 erased"}, shown);
    beats_summary({label, ", symbol 0 erased"}, bad_beats, bad_first, bad_last, beats_checked, shown);

    // in symbol 2, jump to B(513) - 20
    wait_cycle(counter_cycle(grid_start + 32'(2 * SYMBOL_TICKS + 3)));
    sync_now(grid_start + 32'(513 * SYMBOL_TICKS - 20));
    shown = counter_cycle(grid_start + 32'(513 * SYMBOL_TICKS));
    $display("%s: sync of B(513)-20 at edge %0d, B(513) first shown in cycle %0d, beats checked from edge %0d",
             label, sync_edge, shown, shown + grid_due);
    send_beats(victim, 0, shown + grid_due, shown + grid_due + beat_cycles, 1, {label, ", symbol 512 kept"}, shown);
    beats_summary({label, ", symbol 512 kept"}, bad_beats, bad_first, bad_last, beats_checked, shown);
    register_write(grid_register(victim, 12'h00), 32'h0);
  endtask

  // grid_reenable
  //
  // A first run erases symbol 400 at address 400: B0 ahead, a sync to B(400)-300 so that the grid steps
  // over symbols 0 to 398 (at least one symbol per eight cycles, under 230 ticks), and a window
  // [B(400)+10, B(400)+110) of class 15. Beats of symbol 400 read 0 once it is final. The grid is then
  // disabled and enabled again with B0' so that the new symbol 400 ends about 40 ticks after the enable. It
  // has no window, so from the cycle that the counter first shows B'(401) plus due, its beats read keep.

  task automatic grid_reenable_case(int victim);
    logic [31:0] start;
    logic [31:0] grid_start;
    logic [31:0] restart;
    longint      enabled;
    longint      shown;
    string       label;
    label = $sformatf("grid_reenable victim %0d", victim);
    start = case_base;
    case_base += 32'h0010_0000;
    sync_now(start);
    core_wait(4);
    grid_configure(victim);
    grid_start = counter_in(core_edge) + 32'd40 + 32'(2 * write_ticks);
    register_write(grid_register(victim, 12'h04), grid_start);
    register_write(grid_register(victim, 12'h00), 32'h1);
    if (core_edge + 5 * TICK > counter_cycle(grid_start))
      abort($sformatf("%s: the grid was enabled less than 5 ticks before B0", label));
    sync_now(grid_start + 32'(400 * SYMBOL_TICKS - 300));
    post_entry(0, entry(grid_start + 32'(400 * SYMBOL_TICKS + 10), 100, 15, 0));

    // the first run's symbol 400, erased and final
    shown = counter_cycle(grid_start + 32'(401 * SYMBOL_TICKS));
    send_beats(victim, 400, shown + 32, shown + 32 + 200, 2, {label, ", first run's symbol 400 erased"}, shown);
    beats_summary({label, ", first run's symbol 400 erased"}, bad_beats, bad_first, bad_last, beats_checked, shown);

    // disable, and enable again with symbol 400 ending about 40 ticks later; with reenable_past B'(401) lies 40
    // ticks after the counter's value at the disable, the first of the three writes, so the grid catches up over
    // symbols 0 to 399 at the enable while the counter is in symbol 400
    restart = counter_in(core_edge) + 32'd40 - 32'(401 * SYMBOL_TICKS);
    register_write(grid_register(victim, 12'h00), 32'h0);
    if (!reenable_past)
      restart = counter_in(core_edge) + 32'd40 + 32'(2 * write_ticks) - 32'(401 * SYMBOL_TICKS);
    register_write(grid_register(victim, 12'h04), restart);
    register_write(grid_register(victim, 12'h00), 32'h1);
    enabled = core_edge;
    shown = counter_cycle(restart + 32'(401 * SYMBOL_TICKS));
    if (reenable_past && counter_in(enabled) - restart < 32'(400 * SYMBOL_TICKS))
      abort($sformatf("%s: the counter is not in symbol 400 at the enable", label));
    if (core_edge + 5 * TICK > shown)
      abort($sformatf("%s: the grid was enabled again less than 5 ticks before B'(401)", label));
    $display("%s: B0' %h, enabled again %0d ticks before B'(401), first shown in cycle %0d, beats checked from edge %0d",
             label, restart, (shown - enabled) / TICK, shown, shown + grid_due);
    send_beats(victim, 400, shown + grid_due, shown + grid_due + beat_cycles, 1,
               {label, ", second run's symbol 400 kept"}, shown);
    beats_summary({label, ", second run's symbol 400 kept"}, bad_beats, bad_first, bad_last, beats_checked, shown);
    register_write(grid_register(victim, 12'h00), 32'h0);
  endtask

  // held_read
  //
  // As grid_step up to symbol 0's beats: about 100 beats of victim v and symbol 0, with no word written to
  // bank 0 meanwhile, must open bank 0's memories for one read, since each bank keeps the word of the address
  // that it read last at its output. The count is taken at the mask memory's chip enable, with write enable
  // low, on each edge of the beats' window.

  bit          reads_counted;
  int          bank_reads [3][2];

  for (genvar victim = 0; victim < 3; victim++) begin : read_count
    for (genvar bank = 0; bank < 2; bank++) begin : banks
      always @(posedge core_clk) begin
        if (reads_counted && dut.g_victim[victim].u_store.memories[bank].mask_memory.chip_enable
            && !dut.g_victim[victim].u_store.memories[bank].mask_memory.write_enable)
          bank_reads[victim][bank]++;
      end
    end
  end

  task automatic held_read_case(int victim);
    logic [31:0] start;
    logic [31:0] grid_start;
    longint      shown;
    string       label;
    label = $sformatf("held_read victim %0d", victim);
    start = case_base;
    case_base += 32'h0010_0000;
    sync_now(start);
    core_wait(4);
    grid_configure(victim);
    grid_start = counter_in(core_edge) + 32'd40 + 32'(2 * write_ticks);
    register_write(grid_register(victim, 12'h04), grid_start);
    register_write(grid_register(victim, 12'h00), 32'h1);
    post_entry(0, entry(grid_start + 32'd10, 100, 15, 0));
    shown = counter_cycle(grid_start + 32'(SYMBOL_TICKS));
    for (int index = 0; index < 3; index++)
      bank_reads[index] = '{0, 0};
    reads_counted = 1'b1;
    send_beats(victim, 0, shown + 32, shown + 32 + 200, 2, {label, ", symbol 0 erased"}, shown);
    reads_counted = 1'b0;
    beats_summary({label, ", symbol 0 erased"}, bad_beats, bad_first, bad_last, beats_checked, shown);
    $display("%s: %0d beats, %0d reads of bank 0", label, beats_checked, bank_reads[victim][0]);
    if (beats_checked < 50)
      fail(core_edge, $sformatf("%s: only %0d beats checked", label, beats_checked));
    if (bank_reads[victim][0] != 1)
      fail(core_edge, $sformatf("%s: %0d reads of bank 0 for %0d beats of one symbol, expected 1", label,
                                bank_reads[victim][0], beats_checked));
    register_write(grid_register(victim, 12'h00), 32'h0);
  endtask

  // grid_step_all
  //
  // The three grids at L = 256 with one B0, and one window [B0+10, B0+110) of class 15 that erases symbol 0 of
  // every victim. In symbol 2 one sync at edge n moves the counter about 2^31 - 2^22 ticks forward, to tick
  // 100 of symbol 8,372,524 (number 300), so that the three grids start a search of about 2^23 symbols in the
  // same cycle and step over every address. Beats of symbol number 0, of the three victims in turn, read the
  // erased word until the grid's search passes 511 symbols, and keep from edge n+48 at the latest, or n+48+wait
  // for LTE and Wi-Fi when their searches wait for the lower victims'. Ticks shown from n+80 (n+80+wait) are
  // marked: victim v marks timeline v alone, and a window of one tick on timeline v at the first tick that the
  // counter shows from then on erases the landing symbol, so its beats read 0 from 32 cycles after its end.
  //
  // With +stale the LTE grid is enabled again just before the sync, with B0 2^31 - 2^18 ticks back on the same
  // symbol boundaries, and the sync follows the ring edge that takes the enable by sync_delay cycles. LTE's
  // search then runs with a target from before the sync when the sync comes, NR's waits for it, and LTE's next
  // search, which the sync makes necessary, goes ahead of Wi-Fi's. The enable and the sync form a group for LTE,
  // whose figures are then n+192 and n+224 (plus wait).

  localparam longint SHARED_LANDING = 64'd8_372_524;
  localparam longint STALE_BACK = 64'd131_072 * 64'd16_382;

  // beats of one symbol number for the three victims in turn, counted by victim
  task automatic send_counted(int symbol, longint from, longint to, int check, string label);
    for (int victim = 0; victim < 4; victim++) begin
      victim_beats[victim] = 0;
      victim_wrong[victim] = 0;
      victim_wrong_last[victim] = -1;
    end
    send_beats(0, symbol, from, to, check, label, from);
  endtask

  // the victim's counted beats are all right from edge reference+due on
  function automatic void counted_due(string label, int victim, string what, string wrong_word, longint reference,
                                      int due);
    if (victim_wrong[victim] == 0)
      $display("%s: victim %0d, %0d beats %s, all right; right from +%0d", label, victim, victim_beats[victim], what,
               due);
    else
      $display("%s: victim %0d, %0d beats %s, %0d read %s, the last sampled at edge +%0d; right from +%0d", label,
               victim, victim_beats[victim], what, victim_wrong[victim], wrong_word,
               victim_wrong_last[victim] - reference, due);
    if (victim_beats[victim] < 50)
      fail(core_edge, $sformatf("%s: only %0d beats of victim %0d %s", label, victim_beats[victim], victim, what));
    if (victim_wrong[victim] > 0 && victim_wrong_last[victim] >= reference + due)
      fail(core_edge, $sformatf("%s: victim %0d, a beat %s sampled at edge +%0d reads %s, due from +%0d", label,
                                victim, what, victim_wrong_last[victim] - reference, wrong_word, due));
  endfunction

  task automatic grid_step_all();
    logic [31:0] start;
    logic [31:0] grid_start;
    logic [31:0] target;
    longint      shown;
    longint      jump_edge;
    int          step_due[3];
    int          mark_from[3];
    int          mark_tick;
    int          search_wait;
    int          search_wait_nr;
    bit          stale;
    int          sync_delay;
    int          stale_id;
    int          figure;
    string       label;
    label = "grid_step_all";
    stale = $test$plusargs("stale");
    sync_delay = 0;
    void'($value$plusargs("sync_delay=%d", sync_delay));
    search_wait = 0;
    search_wait_nr = 0;
    void'($value$plusargs("wait=%d", search_wait));
    void'($value$plusargs("wait_nr=%d", search_wait_nr));
    for (int victim = 0; victim < 3; victim++) begin
      step_due[victim] = stale && victim == 1 ? 192 : 48;
      mark_from[victim] = stale && victim == 1 ? 224 : 80;
    end
    if ($value$plusargs("due_step=%d", figure)) begin
      step_due[0] = figure;
      step_due[2] = figure;
      if (!stale)
        step_due[1] = figure;
    end
    if ($value$plusargs("mark_from=%d", figure)) begin
      mark_from[0] = figure;
      mark_from[2] = figure;
      if (!stale)
        mark_from[1] = figure;
    end
    for (int victim = 0; victim < 3; victim++) begin
      step_due[victim] += victim == 0 ? search_wait_nr : search_wait;
      mark_from[victim] += victim == 0 ? search_wait_nr : search_wait;
    end
    power_on();
    start = 32'h3000_0000;
    sync_now(start);
    core_wait(4);
    for (int victim = 0; victim < 3; victim++)
      grid_configure(victim);
    grid_start = counter_in(core_edge) + 32'd40 + 32'(6 * write_ticks);
    for (int victim = 0; victim < 3; victim++)
      register_write(grid_register(victim, 12'h04), grid_start);
    for (int victim = 0; victim < 3; victim++)
      register_write(grid_register(victim, 12'h00), 32'h1);
    if (core_edge + 5 * TICK > counter_cycle(grid_start))
      abort($sformatf("%s: the grids were enabled less than 5 ticks before B0", label));
    $display("%s: B0 %h for the three grids, the last enabled %0d ticks ahead of it", label, grid_start,
             (counter_cycle(grid_start) - core_edge) / TICK);
    post_entry(0, entry(grid_start + 32'd10, 100, 15, 0));

    // symbol 0 erased at every victim
    source_all = 1'b1;
    shown = counter_cycle(grid_start + 32'(SYMBOL_TICKS));
    send_beats(0, 0, shown + 32, shown + 32 + 300, 2, {label, ", symbol 0 erased"}, shown);
    beats_summary({label, ", symbol 0 erased"}, bad_beats, bad_first, bad_last, beats_checked, shown);

    // landing marks from timeline v alone
    for (int victim = 0; victim < 3; victim++)
      register_write(grid_register(victim, 12'h10), 32'(1 << victim));

    // one long jump for the three grids
    if (stale) begin
      register_write(grid_register(1, 12'h00), 32'h0);
      register_write(grid_register(1, 12'h04), grid_start - 32'(STALE_BACK));
    end
    wait_cycle(counter_cycle(grid_start + 32'(2 * SYMBOL_TICKS + 3)));
    if (stale) begin
      stale_id = u_ring.post(2'd1, {4'h3, grid_register(1, 12'h00)}, 32'h1);
      while (u_ring.taken_edge[stale_id] < 0)
        @(negedge core_clk);
      core_wait(sync_delay);
      $display("%s: LTE enabled again with B0 %0d ticks back, the sync %0d cycles after the enable is taken", label,
               counter_in(core_edge) - (grid_start - 32'(STALE_BACK)), sync_delay);
    end
    target = grid_start + 32'(SHARED_LANDING * SYMBOL_TICKS + 100);
    sync_now(target);
    jump_edge = sync_edge;
    for (int victim = 0; victim < 3; victim++) begin
      mark_tick = (mark_from[victim] - 1 + TICK - 1) / TICK;
      post_entry(victim, entry(target + 32'(mark_tick), 1, 15, 0));
      $display("%s: victim %0d, landing window of one tick at the sync's value +%0d, shown from edge n+%0d", label,
               victim, mark_tick, 1 + TICK * mark_tick);
    end
    $display("%s: sync of B(%0d)+100 at edge n = %0d, a jump of %0d ticks", label, SHARED_LANDING, jump_edge,
             target - (grid_start + 32'(2 * SYMBOL_TICKS + 3)));
    send_counted(0, jump_edge + 4, jump_edge + 400, 3, label);
    for (int victim = 0; victim < 3; victim++)
      counted_due(label, victim, "of symbol number 0", "the erased word", jump_edge, step_due[victim]);

    // the landing symbol erased at every victim
    shown = counter_cycle(target + 32'(SYMBOL_TICKS - 100));
    send_counted(int'(SHARED_LANDING % 512), shown + 32, shown + 332, 4, label);
    for (int victim = 0; victim < 3; victim++)
      counted_due(label, victim, "of the landing symbol", "a word other than the erased one", shown, 32);
    source_all = 1'b0;
    for (int victim = 0; victim < 3; victim++)
      register_write(grid_register(victim, 12'h00), 32'h0);
  endtask

  // close_catchups and inner_syncs
  //
  // One grid at L = 256 to 275 (R = E = N = 0), B0 40 ticks ahead, and one window [B0, B0+60L) of class 15 that
  // erases every subband of every symbol. From symbol 4 on a beat of victim v, LLR 100 on every lane and lane i
  // on subband i, is offered in every cycle but those whose number is a multiple of 4,000, and each must read 0.
  // A beat names an even symbol that is final: symbol 2 first, then each symbol below from the edge given.
  // close_catchups: with the counter in symbol 4, syncs at edges n1, n1+300, ..., n1+2100. The first seven load
  // the counter's value plus 2L, so each steps over an odd symbol and leaves an even one (4 to 16), named from
  // n+48. The eighth loads B(21)-30, leaves 18 (named from n+48), steps over 19 and lands in 20, named from 32
  // cycles after the counter first shows B(21).
  // inner_syncs: in each of symbols 4 to 27, when the counter first shows B(k)+2, a sync loads B(k+1)-5, so the
  // symbol ends about 7 ticks after it starts. Each even symbol is named from 32 cycles after the counter first
  // shows B(k+1).
  // Even symbols are all in bank 0, which the beats leave free for one cycle in 4,000, so more words of one
  // parity finish than the bank's pending slots hold, and the store must hold the input to write them.
  // llr_in_tready may then be low for three cycles in a row at most.

  bit     ready_watch;
  int     ready_low_run;
  int     ready_low_longest;
  int     ready_holds;
  int     ready_low_max;

  initial begin
    ready_watch = 1'b0;
    ready_low_run = 0;
    ready_low_longest = 0;
    ready_holds = 0;
    ready_low_max = 3;
    void'($value$plusargs("ready_low_max=%d", ready_low_max));
  end

  always @(posedge core_clk) begin
    if (ready_watch && core_reset_n) begin
      if (llr_in_tready !== 1'b1) begin
        ready_low_run++;
        if (ready_low_run > ready_low_longest)
          ready_low_longest = ready_low_run;
        if (ready_low_run == ready_low_max + 1)
          fail(core_edge, $sformatf("llr_in_tready low for more than %0d cycles in a row, from cycle %0d",
                                    ready_low_max, core_edge - ready_low_run));
      end else begin
        ready_holds += ready_low_run > 0;
        ready_low_run = 0;
      end
    end
  end

  function automatic void name_symbol_from(int symbol, longint from, string label);
    if (from <= core_edge + 1)
      fail(core_edge, $sformatf("%s: symbol %0d named from edge %0d, which has passed", label, symbol, from));
    name_from.push_back(from);
    name_symbol.push_back(symbol);
  endfunction

  task automatic hold_sync(longint edge_number, logic [31:0] tick, string label);
    if (core_edge + 1 > edge_number)
      abort($sformatf("%s: sync due at edge %0d, which has passed", label, edge_number));
    wait_cycle(edge_number - 1);
    sync_now(tick);
    if (sync_edge != edge_number)
      abort($sformatf("%s: sync sampled at edge %0d, due at %0d", label, sync_edge, edge_number));
  endtask

  task automatic hold_case(int victim, bit inner, int length);
    logic [31:0] start;
    logic [31:0] grid_start;
    longint      first_edge;
    longint      shown;
    longint      stream_start;
    longint      tail;
    int          wrong_symbols;
    string       label;
    label = $sformatf("%s victim %0d, L=%0d", test_name, victim, length);
    run_label = label;
    tail = 6000;
    void'($value$plusargs("tail=%d", tail));
    start = case_base;
    case_base += 32'h0010_0000;
    sync_now(start);
    core_wait(4);

    // grid of victim v
    register_write(grid_register(victim, 12'h00), 32'h0);
    register_write(grid_register(victim, 12'h08), 32'(length));
    register_write(grid_register(victim, 12'h0C), 32'h0);
    register_write(grid_register(victim, 12'h10), 32'h0000_00FF);
    for (int index = 0; index < 8; index++) begin
      longint started;
      started = core_edge;
      register_write(grid_register(victim, 12'h40 + 4 * index), 32'h1F00_1F00);
      write_ticks = int'((core_edge - started + TICK - 1) / TICK);
    end
    grid_start = counter_in(core_edge) + 32'd40 + 32'(2 * write_ticks);
    register_write(grid_register(victim, 12'h04), grid_start);
    register_write(grid_register(victim, 12'h00), 32'h1);
    if (core_edge + 5 * TICK > counter_cycle(grid_start))
      abort($sformatf("%s: the grid was enabled less than 5 ticks before B0", label));
    post_entry(0, entry(grid_start, 60 * length, 15, 0));
    $display("%s: B0 %h, enabled %0d ticks ahead of it, window [B0, B0+%0d) of class 15", label, grid_start,
             (counter_cycle(grid_start) - core_edge) / TICK, 60 * length);

    // beats from symbol 4 on, naming symbol 2
    name_from.delete();
    name_symbol.delete();
    hold_clear();
    stream_start = counter_cycle(grid_start + 32'(4 * length));
    name_symbol_from(2, stream_start, label);
    stream_victim = victim;
    stream_until = 64'h7FFF_FFFF_FFFF_FFFF;
    source_check = 5;
    outputs_checked = 1'b1;
    stream_on = 1'b1;

    if (!inner) begin
      first_edge = counter_cycle(grid_start + 32'(4 * length + 20));
      for (int index = 0; index < 8; index++) begin
        logic [31:0] value;
        logic [31:0] shown_value;
        longint      edge_number;
        edge_number = first_edge + 300 * index;
        shown_value = counter_in(edge_number);
        if (int'((shown_value - grid_start) / 32'(length)) != 4 + 2 * index)
          abort($sformatf("%s: the counter is in symbol %0d at sync %0d, expected %0d", label,
                          (shown_value - grid_start) / 32'(length), index + 1, 4 + 2 * index));
        value = index < 7 ? shown_value + 32'(2 * length) : grid_start + 32'(21 * length - 30);
        hold_sync(edge_number, value, label);
        name_symbol_from(4 + 2 * index, sync_edge + 48, label);
        $display("%s: sync %0d at edge %0d loads %0d ticks into symbol %0d, leaving symbol %0d, named from edge %0d",
                 label, index + 1, sync_edge, (value - grid_start) % 32'(length), (value - grid_start) / 32'(length),
                 4 + 2 * index, sync_edge + 48);
      end
      shown = counter_cycle(grid_start + 32'(21 * length));
      name_symbol_from(20, shown + 32, label);
      $display("%s: B(21) first shown in cycle %0d, symbol 20 named from edge %0d", label, shown, shown + 32);
    end else begin
      for (int symbol = 4; symbol <= 27; symbol++) begin
        wait_cycle(counter_cycle(grid_start + 32'(symbol * length + 2)));
        sync_now(grid_start + 32'((symbol + 1) * length - 5));
        shown = counter_cycle(grid_start + 32'((symbol + 1) * length));
        if (symbol % 2 == 0)
          name_symbol_from(symbol, shown + 32, label);
        if (symbol == 4 || symbol == 27)
          $display("%s: symbol %0d, sync at edge %0d loads B(%0d)-5, B(%0d) first shown in cycle %0d", label, symbol,
                   sync_edge, symbol + 1, symbol + 1, shown);
      end
    end

    // the last symbol named for a while, across a free cycle of the bank
    stream_until = name_from[$] + tail;
    wait_cycle(stream_until);
    while (stream_waiting)
      @(negedge core_clk);
    stream_on = 1'b0;
    llr_in_tvalid = 1'b0;
    core_wait(LATENCY + 4);
    register_write(grid_register(victim, 12'h00), 32'h0);

    wrong_symbols = 0;
    foreach (name_symbol[index]) begin
      int symbol;
      symbol = name_symbol[index];
      if (hold_wrong[symbol] > 0) begin
        wrong_symbols++;
        $display("%s: symbol %0d, named from edge %0d: %0d of %0d beats wrong, sampled from +%0d to +%0d after it was named",
                 label, symbol, name_from[index], hold_wrong[symbol], hold_beats[symbol], hold_first_late[symbol],
                 hold_last_late[symbol]);
      end
      if (hold_beats[symbol] < 20)
        fail(core_edge, $sformatf("%s: only %0d beats of symbol %0d checked", label, hold_beats[symbol], symbol));
    end
    $display("%s: %0d beats checked, %0d symbols named, %0d with wrong beats; llr_in_tready low in %0d runs, the longest %0d cycles",
             label, hold_checked, name_symbol.size(), wrong_symbols, ready_holds, ready_low_longest);
    ready_holds = 0;
    ready_low_longest = 0;
  endtask

  task automatic holds(bit inner);
    int victim;
    int length;
    power_on();
    ready_watch = 1'b1;
    case_base = 32'h3000_0000;
    for (int index = 0; index < 3; index++) begin
      if ($value$plusargs("victim=%d", victim) && victim != index)
        continue;
      // L = 256, 265 and 275 for victims 0 to 2 unless +length sets it
      length = index == 0 ? 256 : index == 1 ? 265 : 275;
      void'($value$plusargs("length=%d", length));
      if (length < 256 || length > 275)
        abort($sformatf("length %0d is outside 256 to 275", length));
      hold_case(index, inner, length);
    end
  endtask

  // recorded beats

  function automatic string word_name(int word);
    return word == WORD_KEEP ? "keep" : word == WORD_ERASE ? "erase" : "another word";
  endfunction

  function automatic string edge_from(longint edge_number, longint reference, string name);
    return edge_number >= reference ? $sformatf("%s+%0d", name, edge_number - reference)
                                    : $sformatf("%s-%0d", name, reference - edge_number);
  endfunction

  // the recorded beats as runs of one word
  function automatic void read_runs(string label, longint reference, string name);
    int run_start;
    run_start = 0;
    for (int index = 0; index < read_edges.size(); index++) begin
      if (index == read_edges.size() - 1 || read_words[index + 1] != read_words[index]) begin
        $display("%s:   %0d beats sampled at edges %s to %s read %s", label, index - run_start + 1,
                 edge_from(read_edges[run_start], reference, name), edge_from(read_edges[index], reference, name),
                 word_name(read_words[run_start]));
        run_start = index + 1;
      end
    end
  endfunction

  // first recorded edge from which every beat reads the word, or -1 when the last one does not
  function automatic longint read_right_from(int word);
    longint right_from;
    right_from = -1;
    for (int index = read_edges.size() - 1; index >= 0 && read_words[index] == word; index--)
      right_from = read_edges[index];
    return right_from;
  endfunction

  // beats sampled from edge first to edge last that read another word, with the edges of the first and the last
  function automatic int read_other(longint first, longint last, int word, output longint other_first,
                                    output longint other_last);
    int count;
    count = 0;
    other_first = -1;
    other_last = -1;
    foreach (read_edges[index]) begin
      if (read_edges[index] < first || read_edges[index] > last || read_words[index] == word)
        continue;
      count++;
      if (other_first < 0)
        other_first = read_edges[index];
      other_last = read_edges[index];
    end
    return count;
  endfunction

  // beats sampled from edge first to edge last, of one word unless word is -1
  function automatic int beats_between(longint first, longint last, int word = -1);
    int count;
    count = 0;
    foreach (read_edges[index])
      count += read_edges[index] >= first && read_edges[index] <= last && (word < 0 || read_words[index] == word);
    return count;
  endfunction

  // landing_group
  //
  // One grid at L = 256, B0 about 40 ticks ahead, and a window [B(11)-8, B(11)) of class 15 that erases every
  // subband of symbol 10 alone. With the counter in symbol 2 a sync at edge n1 loads B(11)-land, so the grid
  // steps over symbols 3 to 9 and lands in symbol 10, whose end the counter first shows in cycle
  // c = n1+1+T*land. Its ticks are all shown before n1+80, so they may be left unmarked, and by the single
  // catch-up's rule symbol 10 is final from edge c+32, as erase or keep. A second
  // sync at edge n2 = n1+gap, after symbol 10 has ended, loads the counter's value plus 3L, past the end of
  // symbol 11. Under 96 cycles apart the two syncs form a group: symbol 10, which the first catch-up entered, is
  // stepped over as well, so it reads keep for beats sampled at edge n2+192 or later. A beat of symbol 10 is
  // sent in every cycle from edge c+32 to n2+492, and the word that each reads is recorded. Every beat from
  // n2+192 (+final_from) on must read keep. The run reports the first edge from which every beat reads keep and
  // the beats between c+32 and n2+192 that read another word. With gap 0 the second sync is left out, and every
  // beat from c+32 on must read the word that the last one reads. +end_due=N checks from c+N instead.

  localparam int LANDING_SYMBOL = 10;

  task automatic landing_case(int victim, int gap, int land);
    logic [31:0] start;
    logic [31:0] grid_start;
    logic [31:0] boundary;
    longint      first_edge;
    longint      second_edge;
    longint      shown;
    longint      check_from;
    longint      beats_until;
    longint      right_from;
    longint      other_first;
    longint      other_last;
    int          final_from;
    int          end_due;
    int          expected;
    int          others;
    int          erased;
    int          wrong;
    string       label;
    final_from = 192;
    void'($value$plusargs("final_from=%d", final_from));
    label = gap == 0 ? $sformatf("landing_group victim %0d, one sync", victim)
                     : $sformatf("landing_group victim %0d, gap %0d", victim, gap);
    start = case_base;
    case_base += 32'h0010_0000;
    sync_now(start);
    core_wait(4);
    grid_configure(victim);
    grid_start = counter_in(core_edge) + 32'd40 + 32'(2 * write_ticks);
    register_write(grid_register(victim, 12'h04), grid_start);
    register_write(grid_register(victim, 12'h00), 32'h1);
    if (core_edge + 5 * TICK > counter_cycle(grid_start))
      abort($sformatf("%s: the grid was enabled less than 5 ticks before B0", label));
    boundary = grid_start + 32'((LANDING_SYMBOL + 1) * SYMBOL_TICKS);
    post_entry(0, entry(boundary - 32'd8, 8, 15, 0));

    // first sync, with the counter in symbol 2
    first_edge = counter_cycle(grid_start + 32'(2 * SYMBOL_TICKS + 3));
    hold_sync(first_edge, boundary - 32'(land), label);
    shown = counter_cycle(boundary);
    second_edge = first_edge + gap;
    if (gap > 0 && second_edge <= shown + 1)
      abort($sformatf("%s: the second sync at edge %0d comes before symbol %0d has ended", label, second_edge,
                      LANDING_SYMBOL));
    beats_until = (gap > 0 ? second_edge : shown) + final_from + 300;
    check_from = gap == 0 ? shown + 32 : second_edge + final_from;
    if ($value$plusargs("end_due=%d", end_due))
      check_from = shown + end_due;
    $display("%s: sync of B(%0d)-%0d at edge n1 = %0d, B(%0d) first shown in cycle c = n1+%0d, beats of symbol %0d from edge c+32 = n1+%0d",
             label, LANDING_SYMBOL + 1, land, first_edge, LANDING_SYMBOL + 1, shown - first_edge, LANDING_SYMBOL,
             shown + 32 - first_edge);

    // beats of the landing symbol in every cycle
    read_edges.delete();
    read_words.delete();
    run_label = label;
    source_victim = victim;
    source_symbol = LANDING_SYMBOL;
    source_from = check_from < shown + 32 ? check_from : shown + 32;
    source_until = beats_until;
    source_check = 6;
    source_every = 1'b1;
    source_on = 1'b1;
    outputs_checked = 1'b1;

    // second sync, past the end of symbol 11
    if (gap > 0) begin
      hold_sync(second_edge, counter_in(second_edge) + 32'(3 * SYMBOL_TICKS), label);
      $display("%s: second sync at edge n2 = n1+%0d = c+%0d loads %0d ticks into symbol %0d", label, gap,
               second_edge - shown, (sync_value - grid_start) % 32'(SYMBOL_TICKS),
               (sync_value - grid_start) / 32'(SYMBOL_TICKS));
    end
    wait_cycle(beats_until + LATENCY + 2);
    source_on = 1'b0;
    source_every = 1'b0;
    register_write(grid_register(victim, 12'h00), 32'h0);

    read_runs(label, shown, "c");
    if (beats_between(shown + 32, beats_until) < 2 * final_from)
      fail(core_edge, $sformatf("%s: only %0d beats recorded", label, beats_between(shown + 32, beats_until)));
    expected = gap > 0 ? WORD_KEEP : read_words.size() > 0 ? read_words[$] : WORD_OTHER;
    right_from = read_right_from(expected);
    wrong = read_other(check_from, beats_until, expected, other_first, other_last);
    if (wrong > 0)
      fail(core_edge, $sformatf("%s: %0d beats sampled from edge %s on read another word than %s, the first at %s, the last at %s",
                                label, wrong, edge_from(check_from, shown, "c"), word_name(expected),
                                edge_from(other_first, shown, "c"), edge_from(other_last, shown, "c")));
    if (gap == 0) begin
      $display("%s: every beat reads %s from edge %s; %0d beats from %s read another word", label,
               word_name(expected), right_from < 0 ? "none" : edge_from(right_from, shown, "c"), wrong,
               edge_from(check_from, shown, "c"));
    end else begin
      erased = beats_between(shown + 32, second_edge + 191, WORD_ERASE);
      others = read_other(shown + 32, second_edge + 191, WORD_KEEP, other_first, other_last);
      $display("%s: every beat reads keep from edge %s = %s; between c+32 and n2+191, %0d of %0d beats read another word (%0d erase)%s",
               label, right_from < 0 ? "none" : edge_from(right_from, shown, "c"),
               right_from < 0 ? "none" : edge_from(right_from, second_edge, "n2"), others,
               beats_between(shown + 32, second_edge + 191), erased,
               others == 0 ? "" : $sformatf(", sampled from %s to %s (%s)", edge_from(other_first, shown, "c"),
                                            edge_from(other_last, shown, "c"), edge_from(other_last, second_edge, "n2")));
    end
  endtask

  // lands from one tick before the end (or +land_from ticks) up to the last that leaves room for a second sync
  // after the end and under 96 cycles after the first; gaps 0 (one sync), 3 cycles after the end, and 95
  task automatic landing_group();
    int victim;
    int land;
    int gap;
    int lands[$];
    int gaps[$];
    if ($value$plusargs("land=%d", land)) begin
      lands.push_back(land);
    end else begin
      land = 1;
      void'($value$plusargs("land_from=%d", land));
      for (; 1 + TICK * land + 3 < 95; land++)
        lands.push_back(land);
    end
    power_on();
    case_base = 32'h3000_0000;
    foreach (lands[land_index]) begin
      gaps.delete();
      if ($value$plusargs("gap=%d", gap))
        gaps.push_back(gap);
      else
        gaps = '{0, TICK * lands[land_index] + 4, 95};
      for (int index = 0; index < 3; index++) begin
        if ($value$plusargs("victim=%d", victim) && victim != index)
          continue;
        foreach (gaps[gap_index])
          landing_case(index, gaps[gap_index], lands[land_index]);
      end
    end
  endtask

  // clear_enable
  //
  // A core reset, released at edge r, with the grid's length (L = 256), MARK_CONFIG and B0 written to the ring during
  // the reset, a window [B0-4, B0+(symbols+2)L) of class 15 on connectivity timeline 4, taken by its port during the
  // reset, and a sync at edge r+8. The enable is written once those three writes are taken, and a sync at edge
  // r+start_at (10T+10 unless set) loads B0-1; the enable must be in effect two cycles before the counter shows B0.
  // In each symbol k, when the counter first shows B(k)+1, a sync loads B(k+1)-left (left 2 unless set), so symbol k
  // ends T*(left+1)+2 cycles after it starts, and the first symbols end while the mask stores are cleared (up to edge
  // r+256). Every tick of symbols 0 to symbols-1 lies in the window, so each is erased on every subband and must read
  // erase for beats sampled 32 cycles after the counter first shows B(k+1) or later (+due). Each case watches one
  // symbol: a core reset, the steps above, and a beat of that symbol in every cycle from its end to 400 cycles after
  // it is due. +sweep_last moves the start in steps of 6 cycles up to that figure. With +after_clear the enable is
  // written once the stores are cleared, and the start follows it.

  longint clear_ready_edge;
  bit     clear_watch;
  longint symbol_shown[64];
  bit     symbol_known[64];

  initial begin
    clear_ready_edge = -1;
    clear_watch = 1'b0;
  end

  always @(posedge core_clk) begin
    if (clear_watch && clear_ready_edge < 0 && core_reset_n && llr_in_tready === 1'b1)
      clear_ready_edge = core_edge;
  end

  task automatic inner_syncs_from(logic [31:0] grid_start, int symbols, int left);
    for (int symbol = 0; symbol < symbols; symbol++) begin
      wait_cycle(counter_cycle(grid_start + 32'(symbol * SYMBOL_TICKS + 1)));
      sync_now(grid_start + 32'((symbol + 1) * SYMBOL_TICKS - left));
      symbol_shown[symbol] = counter_cycle(grid_start + 32'((symbol + 1) * SYMBOL_TICKS));
      symbol_known[symbol] = 1'b1;
    end
  endtask

  task automatic clear_case(int victim, int watched, int symbols, bit after_clear, int due, int start_at, int left,
                            output longint late);
    logic [31:0] start;
    logic [31:0] grid_start;
    longint      release_edge;
    longint      enable_take;
    longint      start_edge;
    longint      due_edge;
    longint      right_from;
    longint      other_first;
    longint      other_last;
    longint      first_beat;
    int          ids[3];
    int          enable_id;
    int          wrong;
    string       label;
    label = after_clear ? $sformatf("clear_enable victim %0d after the clear, symbol %0d", victim, watched)
                        : $sformatf("clear_enable victim %0d, symbol %0d", victim, watched);
    start = case_base;
    case_base += 32'h0010_0000;
    grid_start = start + 32'd2000;
    for (int symbol = 0; symbol < symbols; symbol++)
      symbol_known[symbol] = 1'b0;

    // reset, with the window and the grid's settings sent meanwhile
    @(negedge core_clk);
    core_reset_n = 1'b0;
    post_entry(4, entry(grid_start - 32'd4, (symbols + 2) * SYMBOL_TICKS, 15, 0));
    ids[0] = u_ring.post(2'd1, {4'h3, grid_register(victim, 12'h08)}, 32'(SYMBOL_TICKS));
    ids[1] = u_ring.post(2'd1, {4'h3, grid_register(victim, 12'h10)}, 32'h0000_00FF);
    ids[2] = u_ring.post(2'd1, {4'h3, grid_register(victim, 12'h04)}, grid_start);
    core_wait(10);
    @(negedge core_clk);
    core_reset_n = 1'b1;
    release_edge = core_edge + 1;
    clear_ready_edge = -1;
    clear_watch = 1'b1;
    hold_sync(release_edge + 8, start, label);
    if (after_clear)
      wait_llr_ready(label);
    foreach (ids[index])
      while (u_ring.taken_edge[ids[index]] < 0)
        @(negedge core_clk);
    enable_id = u_ring.post(2'd1, {4'h3, grid_register(victim, 12'h00)}, 32'h1);
    while (u_ring.taken_edge[enable_id] < 0)
      @(negedge core_clk);
    enable_take = core_edge;
    // the enable in effect at least two cycles before the counter shows B0
    start_edge = after_clear ? enable_take + 17 : release_edge + start_at;
    if (enable_take + 18 > start_edge + TICK)
      abort($sformatf("%s: the enable was taken at edge r+%0d, later than r+%0d", label, enable_take - release_edge,
                      start_at + TICK - 18));
    hold_sync(start_edge, grid_start - 32'd1, label);

    fork
      inner_syncs_from(grid_start, symbols, left);
    join_none
    while (!symbol_known[watched])
      @(negedge core_clk);
    due_edge = symbol_shown[watched] + due;

    read_edges.delete();
    read_words.delete();
    run_label = label;
    source_victim = victim;
    source_symbol = watched;
    source_from = symbol_shown[watched] + 2;
    source_until = due_edge + 400;
    source_check = 6;
    source_every = 1'b1;
    source_on = 1'b1;
    outputs_checked = 1'b1;
    wait_cycle(source_until + LATENCY + 2);
    source_on = 1'b0;
    source_every = 1'b0;
    while (!symbol_known[symbols - 1])
      @(negedge core_clk);
    wait_cycle(symbol_shown[symbols - 1] + 4);
    clear_watch = 1'b0;

    $display("%s: release at edge r = %0d, enable taken by the ring at r+%0d, sync of B0-1 at r+%0d, stores cleared (ready) at r+%0d, B(%0d) first shown at r+%0d, due at r+%0d",
             label, release_edge, enable_take - release_edge, start_edge - release_edge,
             clear_ready_edge - release_edge, watched + 1, symbol_shown[watched] - release_edge,
             due_edge - release_edge);
    if (watched == 0) begin
      string ends;
      ends = "";
      for (int symbol = 0; symbol < symbols; symbol++)
        ends = {ends, $sformatf(" %0d", symbol_shown[symbol] - release_edge)};
      $display("%s: B(k+1) first shown at r plus:%s", label, ends);
    end
    read_runs(label, due_edge, "due");
    first_beat = read_edges.size() > 0 ? read_edges[0] : -1;
    right_from = read_right_from(WORD_ERASE);
    wrong = read_other(due_edge, source_until, WORD_ERASE, other_first, other_last);
    if (beats_between(due_edge, source_until) < 200)
      fail(core_edge, $sformatf("%s: only %0d beats recorded from its finality", label,
                                beats_between(due_edge, source_until)));
    if (wrong > 0) begin
      late = right_from < 0 ? -1 : right_from - due_edge;
      fail(core_edge, $sformatf("%s: %0d beats sampled from its finality on read another word than erase, from %s to %s; %s",
                                label, wrong, edge_from(other_first, due_edge, "due"),
                                edge_from(other_last, due_edge, "due"),
                                right_from < 0 ? "not final by due+400"
                                               : $sformatf("final %0d cycles late", right_from - due_edge)));
    end else begin
      late = 0;
      $display("%s: every beat from its finality reads erase (first beat at %s, erase from %s)", label,
               edge_from(first_beat, due_edge, "due"),
               right_from < 0 ? "none" : edge_from(right_from, due_edge, "due"));
    end
  endtask

  task automatic clear_enable();
    int     victim;
    int     symbols;
    int     watched;
    int     due;
    int     start_at;
    int     sweep_last;
    int     sweep_step;
    int     left;
    bit     after_clear;
    longint late;
    string  summary;
    symbols = 8;
    void'($value$plusargs("symbols=%d", symbols));
    due = 32;
    void'($value$plusargs("due=%d", due));
    victim = 0;
    void'($value$plusargs("victim=%d", victim));
    after_clear = $test$plusargs("after_clear");
    start_at = 10 * TICK + 10;
    void'($value$plusargs("start_at=%d", start_at));
    left = 2;
    void'($value$plusargs("left=%d", left));
    sweep_last = start_at;
    sweep_step = 6;
    void'($value$plusargs("sweep_last=%d", sweep_last));
    power_on();
    case_base = 32'h3000_0000;
    for (; start_at <= sweep_last; start_at += sweep_step) begin
      summary = "";
      for (int symbol = 0; symbol < symbols; symbol++) begin
        if ($value$plusargs("watch=%d", watched) && watched != symbol)
          continue;
        clear_case(victim, symbol, symbols, after_clear, due, start_at, left, late);
        summary = {summary, late == 0 ? $sformatf(" %0d on time,", symbol)
                                      : late < 0 ? $sformatf(" %0d not final by due+400,", symbol)
                                                 : $sformatf(" %0d %0d cycles late,", symbol, late)};
      end
      $display("clear_enable victim %0d, symbols ending %0d %s after the sync inside them, %s: symbols by finality:%s",
               victim, left, left == 1 ? string'("tick") : string'("ticks"),
               after_clear ? string'("grid started after the clear") : $sformatf("grid started at r+%0d", start_at),
               summary);
    end
  endtask

  task automatic grids(bit again);
    int victim;
    grid_due = 32;
    void'($value$plusargs("due=%d", grid_due));
    beat_cycles = 3000;
    void'($value$plusargs("beat_cycles=%d", beat_cycles));
    power_on();
    case_base = 32'h3000_0000;
    if ($value$plusargs("victim=%d", victim)) begin
      if (again)
        grid_reenable_case(victim);
      else
        grid_step_case(victim);
    end else begin
      for (int index = 0; index < 3; index++)
        if (again)
          grid_reenable_case(index);
        else
          grid_step_case(index);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    #1;
    $display("repairs_tb: test %s, %0d lanes, core period %.6f ns, tick of %0d cycles", test_name, LANES,
             core_period_ns, TICK);
    case (test_name)
      "ready_reset": ready_reset();
      "zero_windows": zero_windows();
      "forward_sync": forward_sync();
      "grid_step": grids(1'b0);
      "grid_step_all": grid_step_all();
      "grid_reenable": grids(1'b1);
      "held_read": begin
        power_on();
        case_base = 32'h3000_0000;
        for (int index = 0; index < 3; index++)
          held_read_case(index);
      end
      "close_catchups": holds(1'b0);
      "inner_syncs": holds(1'b1);
      "landing_group": landing_group();
      "clear_enable": clear_enable();
      "grid_reenable_past": begin
        reenable_past = 1'b1;
        grids(1'b1);
      end
      default: fail(core_edge, $sformatf("unknown test '%s'", test_name));
    endcase
    core_wait(20);
    if (flights.size() > 0 && outputs_checked)
      fail(core_edge, $sformatf("%0d beats never appeared", flights.size()));
    finish_run();
  end

  final begin
    if (!finished)
      $display("REPAIRS FAIL %s: the run ended before its verdict", test_name);
  end

endmodule
