module grid_catchup_tb #(
  parameter int LANES = 28
);

  localparam int T = idc_pkg::TICK_CYCLES;
  localparam int DATA_WIDTH = 8 * LANES;
  localparam int TUSER_WIDTH = 11 + 5 * LANES;
  localparam int LATENCY = 7;
  localparam int KIND_SHOWN = 0;
  localparam int KIND_STEPPED = 1;
  localparam int KIND_CUT = 2;
  localparam int EVENT_SYNC = 0;
  localparam int EVENT_ENABLE = 1;
  localparam int CHECK_MARKS = 0;
  localparam int CHECK_KEEP = 1;
  localparam int CHECK_SKIP = 2;

  logic core_clk = 0;
  logic connectivity_clk = 0;
  logic ring_clk = 0;
  logic core_reset_n = 0;
  logic connectivity_reset_n = 0;
  logic ring_reset_n = 0;

  always #0.290643 core_clk = ~core_clk;
  initial begin #0.37; forever #1.0416665 connectivity_clk = ~connectivity_clk; end
  initial begin #1.13; forever #5.0 ring_clk = ~ring_clk; end

  logic                   llr_in_tvalid = 0;
  logic                   llr_in_tready;
  logic [DATA_WIDTH-1:0]  llr_in_tdata = '0;
  logic [TUSER_WIDTH-1:0] llr_in_tuser = '0;
  logic                   llr_out_tvalid;
  logic [DATA_WIDTH-1:0]  llr_out_tdata;
  logic [TUSER_WIDTH-1:0] llr_out_tuser;
  logic [3:0]             cellular_schedule_valid = 0;
  logic [3:0]             cellular_schedule_ready;
  logic [255:0]           cellular_schedule_data = '0;
  logic [3:0]             connectivity_schedule_ready;
  logic                   time_sync_valid = 0;
  logic [31:0]            time_sync_tick = 0;
  logic [3:0]             blank_gate;
  logic                   ring_in_valid;
  logic [49:0]            ring_in_flit;
  logic                   ring_out_valid;
  logic [49:0]            ring_out_flit;
  logic [18:0]            scan_out;

  mudanjiang_idc #(
    .LANES (LANES)
  ) dut (
    .core_clk                    (core_clk),
    .core_reset_n                (core_reset_n),
    .connectivity_clk            (connectivity_clk),
    .connectivity_reset_n        (connectivity_reset_n),
    .ring_clk                    (ring_clk),
    .ring_reset_n                (ring_reset_n),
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
    .connectivity_schedule_valid (4'h0),
    .connectivity_schedule_ready (connectivity_schedule_ready),
    .connectivity_schedule_data  (256'h0),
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

  // edges: at the falling edge inside cycle c, core_edge is c
  longint core_edge = 0;
  always @(posedge core_clk) core_edge <= core_edge + 1;

  // core edge at each ring edge, numbered as the ring master numbers them
  longint ring_count = 0;
  longint ring_core_edge[4096];
  always @(posedge ring_clk) begin
    ring_count = ring_count + 1;
    ring_core_edge[ring_count % 4096] = core_edge;
  end

  // bounds of the catch-up rule, in core cycles
  int due_end = 32;
  int due_step = 48;
  int mark_from = 80;
  int burst_gap = 96;
  int burst_shown = 128;
  int apart = 160;
  int burst_due = 192;
  int burst_mark = 224;
  int spacing = 16384;

  // contention with the other victims' grids
  // With +contend=1 the other two grids run beside the victim's at L = 256, so that each sync also starts their
  // catch-ups, and with +contend (level 2) they also start over with B0 far behind just before each catch-up of
  // the victim, so that a search with a target from before the victim's edge is running when the victim's
  // starts. +wait (+wait_nr for NR) moves the figures after an edge, and the ends shown near one, later by the
  // time that the victim's search may wait for theirs.
  int contend = 0;
  int contend_delay = 48;
  int search_wait = 0;
  int search_wait_nr = 0;
  int wait_shift = 0;
  int figure_base[7];
  int contend_ids[$];
  int contend_margin = 0;
  int unchecked_other = 0;
  int errors_by_victim[3] = '{0, 0, 0};
  int errors_counted = 0;
  longint late_step_by[3][3] = '{'{-1, -1, -1}, '{-1, -1, -1}, '{-1, -1, -1}};
  longint late_shown_by[3] = '{-1, -1, -1};
  longint unmarked_by[3][3] = '{'{-1000, -1000, -1000}, '{-1000, -1000, -1000}, '{-1000, -1000, -1000}};

  int errors = 0;
  bit verbose = 0;
  bit trace = 0;
  bit no_backward = 0;
  int seed = 1;
  logic [63:0] random_state = 64'h1234_5678_9abc_def1;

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

  function automatic longint below_long(longint limit);
    logic [63:0] value;
    value = next_random();
    return longint'(value[61:0] % 64'(limit));
  endfunction

  function automatic void complain(string text);
    errors++;
    if (errors <= 40 || verbose)
      $display("ERROR %s", text);
  endfunction

  // grid table of the interface specification, section Symbol grids

  typedef struct {
    int length;
    int remainder;
    int extra;
    int period;
    int victim;
  } grid_t;

  grid_t grids[6];
  string grid_names[6];

  initial begin
    grids[0] = '{256, 0, 0, 0, 0};
    grids[1] = '{491, 65, 0, 0, 2};
    grids[2] = '{442, 46, 0, 0, 1};
    grids[3] = '{4384, 0, 64, 14, 0};
    grids[4] = '{8768, 0, 64, 7, 1};
    grids[5] = '{1966, 10, 0, 0, 2};
    grid_names[0] = "L=256";
    grid_names[1] = "Wi-Fi L=491 R=65";
    grid_names[2] = "Wi-Fi L=442 R=46";
    grid_names[3] = "NR L=4384 E=64 N=14";
    grid_names[4] = "LTE L=8768 E=64 N=7";
    grid_names[5] = "Wi-Fi L=1966 R=10";
  end

  int     grid_index = 0;
  grid_t  grid;
  int     victim = 0;
  bit     grid_on = 0;
  int     grid_run = 0;
  longint base_tick = 0;
  longint current = -1;

  // B(k) - B(0): L per symbol, the remainder's carries and E every N symbols
  function automatic longint offset_of(longint k);
    longint result;
    result = k * grid.length + (k * grid.remainder) / 125;
    if (grid.period > 0)
      result += grid.extra * ((k + grid.period - 1) / grid.period);
    return result;
  endfunction

  function automatic longint boundary(longint k);
    return base_tick + offset_of(k);
  endfunction

  function automatic longint symbol_at(longint tick);
    longint offset;
    longint k;
    real    mean;
    offset = tick - base_tick;
    mean = real'(grid.length) + real'(grid.remainder) / 125.0
           + (grid.period > 0 ? real'(grid.extra) / real'(grid.period) : 0.0);
    k = longint'(real'(offset) / mean);
    while (k > 0 && offset_of(k) > offset)
      k--;
    while (offset_of(k + 1) <= offset)
      k++;
    return k;
  endfunction

  // sample counter, unwrapped, from the syncs that the bench sends

  bit     counter_valid = 0;
  longint tick_now = 0;
  longint sync_edge = 0;
  longint sync_value = 0;
  bit     sync_pending = 0;
  longint pending_edge = 0;
  longint pending_value = 0;
  longint tick_before_sync = 0;

  function automatic longint tick_in(longint cycle);
    return sync_value + (cycle - sync_edge - 1) / T;
  endfunction

  // ticks shown while the grid is in their symbol, as runs of consecutive ticks
  typedef struct {
    int     run;
    longint symbol;
    longint first_tick;
    longint first_cycle;
    longint count;
    bit     cut;
  } span_t;

  span_t  spans[$];
  bit     span_open = 0;
  longint span_last_cycle = 0;

  // catch-ups: edge n, or for an enable the core edges from the ring edge that takes the write to 17 later
  typedef struct {
    longint low;
    longint high;
    int     kind;
    int     burst;
    longint from_symbol;
    longint to_symbol;
    longint jump;
  } event_t;

  event_t events[$];
  int     burst_count[int];
  longint burst_first[int];
  longint burst_last[int];
  bit     burst_strict[int];
  bit     burst_ambiguous[int];
  int     burst_next = 0;

  // finished symbols; a stepped record stands for a range of symbols
  typedef struct {
    int     run;
    longint first;
    longint last;
    int     kind;
    longint finish;
    int     event_index;
    int     nearby;
    bit     unknown;
    bit     evaluated;
    longint final_at;
    int     window_first;
    int     window_count;
    bit     measured;
    int     mode;
    bit     close;
    longint shown_due;
  } record_t;

  record_t records[$];
  int      tag_records[512][$];
  int      evaluated_up_to = 0;

  // windows, and the windows that each record's symbol holds
  typedef struct {
    longint start;
    longint stop;
    int     power_class;
    int     group;
    int     timeline;
    bit     transferred;
    bit     on_time;
    longint dropped;
  } window_t;

  window_t windows[$];
  int      record_window[$];
  bit      record_certain[$];
  longint  record_latest[$];
  longint  record_reference[$];
  int      record_reference_kind[$];

  int     entry_queue[2][$];

  // grid enables and disables of the victim under test, at the core edge of the ring edge that takes them
  typedef struct {
    longint take;
    bit     enable;
    int     run;
  } transition_t;

  transition_t transitions[$];
  longint      unsure_symbol = -1;
  int          unsure_run = -1;

  // statistics
  int     catchups[6] = '{0, 0, 0, 0, 0, 0};
  int     checked_stepped = 0;
  int     checked_shown_catchup = 0;
  int     checked_shown = 0;
  int     checked_burst = 0;
  int     checked_as_well = 0;
  int     checked_cut = 0;
  int     checked_close[2] = '{0, 0};
  int     skipped_ambiguous = 0;
  longint late_cut[3] = '{-1, -1, -1};
  int     checked_keep = 0;
  int     checked_other = 0;
  int     cut_matched = 0;
  int     cut_keep = 0;
  int     cut_other = 0;
  int     unsure_skipped = 0;
  int     errors_crowded = 0;
  bit     light = 0;
  bit     dense = 0;
  bit     aimed = 0;
  int     windows_unmarked = 0;
  int     windows_certain = 0;
  longint late_step[3] = '{-1, -1, -1};
  longint late_shown = -1;
  longint late_shown_catchup = -1;
  longint late_burst_shown = -1;
  longint unmarked_latest[3] = '{-1000, -1000, -1000};
  longint beats_sent = 0;
  longint dense_cycles = 0;
  string  event_names[3] = '{"sync", "enable", "burst"};

  function automatic int add_event(longint low, longint high, int kind, longint from_symbol, longint to_symbol,
                                   longint jump);
    event_t item;
    item.low = low;
    item.high = high;
    item.kind = kind;
    item.from_symbol = from_symbol;
    item.to_symbol = to_symbol;
    item.jump = jump;
    // edges 96 to 159 cycles apart may or may not form a group, so their symbols are not checked
    if (events.size() > 0 && low - events[$].high < apart) begin
      item.burst = events[$].burst;
      burst_count[item.burst]++;
      burst_last[item.burst] = high;
      if (high - events[$].low >= burst_gap)
        burst_ambiguous[item.burst] = 1;
    end else begin
      item.burst = burst_next;
      burst_next++;
      burst_count[item.burst] = 1;
      burst_first[item.burst] = low;
      burst_last[item.burst] = high;
      burst_strict[item.burst] = events.size() == 0 || low - events[$].high >= spacing;
      burst_ambiguous[item.burst] = 0;
    end
    events.push_back(item);
    return events.size() - 1;
  endfunction

  function automatic int add_record(int kind, longint first, longint last, longint finish, int event_index);
    record_t item;
    int      index;
    item.run = grid_run;
    item.first = first;
    item.last = last;
    item.kind = kind;
    item.finish = finish;
    item.event_index = event_index;
    item.nearby = events.size() > 0 && finish - events[$].high < 4000 ? events.size() - 1 : -1;
    item.unknown = grid_run == unsure_run && first <= unsure_symbol + 2 && last >= unsure_symbol - 1;
    item.evaluated = 0;
    item.final_at = 0;
    item.window_first = 0;
    item.window_count = 0;
    item.measured = 0;
    item.mode = CHECK_MARKS;
    item.close = 0;
    item.shown_due = finish + due_end;
    records.push_back(item);
    index = records.size() - 1;
    if (last - first >= 511) begin
      for (int tag = 0; tag < 512; tag++)
        tag_records[tag].push_back(index);
    end else begin
      for (longint k = first; k <= last; k++)
        tag_records[int'(k % 512)].push_back(index);
    end
    return index;
  endfunction

  // a new tick on the counter in cycle c
  function automatic void new_tick(longint c, bit synced);
    longint k;
    int     index;
    // the tracker drops a window once the counter reaches its end, and a later sync back does not restore it
    for (int w = windows.size() - 1; w >= 0 && w >= windows.size() - 40; w--)
      if (windows[w].transferred && windows[w].dropped < 0 && tick_now >= windows[w].stop)
        windows[w].dropped = c;
    if (span_open && synced) begin
      if (c - span_last_cycle < T)
        spans[$].cut = 1;
      span_open = 0;
    end
    if (!grid_on)
      return;
    if (current < 0) begin
      if (tick_now >= base_tick) begin
        current = symbol_at(tick_now);
        if (current > 0)
          complain($sformatf("bench: cycle %0d, the grid starts past symbol 0 without a catch-up", c));
      end
    end else if (tick_now >= boundary(current + 1)) begin
      if (synced && tick_now != boundary(current + 1)) begin
        k = symbol_at(tick_now);
        index = add_event(c - 1, c - 1, EVENT_SYNC, current, k, tick_now - tick_before_sync);
        void'(add_record(KIND_CUT, current, current, c - 1, index));
        if (k > current + 1)
          void'(add_record(KIND_STEPPED, current + 1, k - 1, c - 1, index));
        current = k;
      end else begin
        void'(add_record(KIND_SHOWN, current, current, c, -1));
        current++;
      end
    end
    if (current >= 0 && tick_now >= boundary(current)) begin
      if (span_open && spans[$].run == grid_run && spans[$].symbol == current
          && spans[$].first_tick + spans[$].count == tick_now) begin
        spans[$].count++;
      end else begin
        spans.push_back('{grid_run, current, tick_now, c, 1, 0});
        span_open = 1;
      end
      span_last_cycle = c;
    end else begin
      span_open = 0;
    end
  endfunction

  always @(negedge core_clk) begin
    longint c;
    c = core_edge;
    if (sync_pending && c == pending_edge + 1) begin
      sync_pending = 0;
      tick_before_sync = tick_now;
      sync_edge = pending_edge;
      sync_value = pending_value;
      counter_valid = 1;
      tick_now = sync_value;
      new_tick(c, 1);
    end else if (counter_valid && c > sync_edge + 1 && (c - sync_edge - 1) % T == 0) begin
      tick_now++;
      new_tick(c, 0);
    end
  end

  // the enable takes effect at a core edge from take to take + 16; the grid lands in the symbol of that
  // interval, unless a boundary falls in it
  function automatic void model_enable(longint take);
    longint low_tick;
    longint high_tick;
    longint k;
    longint first;
    int     index;
    grid_on = 1;
    grid_run++;
    current = -1;
    span_open = 0;
    transitions.push_back('{take, 1, grid_run});
    low_tick = tick_in(take);
    high_tick = tick_in(take + 17);
    if (tick_now < base_tick)
      return;
    k = symbol_at(tick_now);
    if (low_tick < base_tick || symbol_at(low_tick) != symbol_at(high_tick)) begin
      unsure_symbol = k;
      unsure_run = grid_run;
      unsure_skipped++;
    end
    if (k > 0) begin
      index = add_event(take, take + 17, EVENT_ENABLE, -1, k, tick_now - base_tick);
      void'(add_record(KIND_STEPPED, 0, k - 1, take, index));
    end
    current = k;
    // ticks from the one in progress at the take on, all inside the enable's zone
    first = low_tick < boundary(k) ? boundary(k) : low_tick;
    spans.push_back('{grid_run, k, first, sync_edge + 1 + T * (first - sync_value), tick_now - first + 1, 0});
    span_open = 1;
    span_last_cycle = sync_edge + 1 + T * (tick_now - sync_value);
  endfunction

  function automatic void model_disable(longint take);
    grid_on = 0;
    current = -1;
    span_open = 0;
    transitions.push_back('{take, 0, grid_run});
  endfunction

  // registers and entries

  task automatic register_write(logic [11:0] offset, logic [31:0] data, int effect);
    int     id;
    longint take;
    id = u_ring.post(2'd1, {4'h3, offset}, data);
    while (u_ring.taken_edge[id] < 0)
      @(negedge core_clk);
    take = ring_core_edge[u_ring.taken_edge[id] % 4096];
    if (effect == 1)
      model_enable(take);
    else if (effect == 2)
      model_disable(take);
    u_ring.wait_done(id);
    @(negedge core_clk);
  endtask

  function automatic logic [11:0] grid_register(int offset);
    return 12'(12'h200 + 12'h100 * victim + offset);
  endfunction

  // contention: the grids of the other two victims

  function automatic logic [11:0] other_register(int other, int offset);
    return 12'(12'h200 + 12'h100 * other + offset);
  endfunction

  // figures after an edge, later by the wait that the victim's search may spend behind the other grids'
  function automatic void shift_figures();
    wait_shift = victim == 0 ? search_wait_nr : search_wait;
    due_step = figure_base[0] + wait_shift;
    mark_from = figure_base[1] + wait_shift;
    burst_gap = figure_base[2] + wait_shift;
    burst_shown = figure_base[3] + wait_shift;
    apart = figure_base[4] + wait_shift;
    burst_due = figure_base[5] + wait_shift;
    burst_mark = figure_base[6] + wait_shift;
  endfunction

  // B0 this far behind the counter gives a search of about 2^23 symbols at L = 256, and leaves room for the
  // victim's jump, so that the other grid's search stays below 2^31 ticks whether it starts before or after the
  // victim's sync
  function automatic logic [31:0] far_start(longint jump);
    longint distance;
    distance = (64'd1 << 31) - (64'd1 << 23) - jump;
    if (distance < (64'd1 << 24))
      distance = 64'd1 << 24;
    return 32'(tick_now - distance);
  endfunction

  // the other grids at L = 256 without long symbols, enabled with B0 far behind
  task automatic contend_setup();
    for (int other = 0; other < 3; other++)
      register_write(other_register(other, 12'h00), 0, 0);
    for (int other = 0; other < 3; other++) begin
      if (other == victim)
        continue;
      register_write(other_register(other, 12'h08), 32'd256, 0);
      register_write(other_register(other, 12'h0C), 0, 0);
      register_write(other_register(other, 12'h04), far_start(0), 0);
      register_write(other_register(other, 12'h00), 1, 0);
    end
  endtask

  // level 2: the other grids disabled, with B0 far behind the counter for their next enable
  task automatic contend_prepare(longint jump);
    if (contend < 2)
      return;
    for (int other = 0; other < 3; other++) begin
      if (other == victim)
        continue;
      register_write(other_register(other, 12'h00), 0, 0);
      register_write(other_register(other, 12'h04), far_start(jump), 0);
    end
  endtask

  // Level 2: the other grids enabled, the highest victim first. Each starts a long search within about 20
  // cycles of the ring edge that takes its write, and the lower one waits for the higher one's, so the victim's
  // search meets one running search with its target taken before the victim's edge and one waiting. With
  // taken set the task returns a random number of cycles after both writes are taken, for a sync.
  task automatic contend_release(bit taken);
    if (contend < 2)
      return;
    contend_ids.delete();
    for (int other = 2; other >= 0; other--)
      if (other != victim)
        contend_ids.push_back(u_ring.post(2'd1, {4'h3, other_register(other, 12'h00)}, 32'd1));
    if (!taken)
      return;
    foreach (contend_ids[i])
      while (u_ring.taken_edge[contend_ids[i]] < 0)
        @(negedge core_clk);
    negedges(below(contend_delay));
  endtask

  function automatic int add_window(longint start, int duration, int power_class, int group, int timeline);
    window_t item;
    item.start = start;
    item.stop = start + duration;
    item.power_class = power_class;
    item.group = group;
    item.timeline = timeline;
    item.transferred = 0;
    item.on_time = 0;
    item.dropped = -1;
    windows.push_back(item);
    entry_queue[timeline].push_back(windows.size() - 1);
    return windows.size() - 1;
  endfunction

  function automatic int random_group();
    int choice;
    choice = below(4);
    return choice == 0 ? 0 : choice == 1 ? 8 : below(16);
  endfunction

  always @(posedge core_clk) begin
    for (int port = 0; port < 2; port++) begin
      if (cellular_schedule_valid[port] && cellular_schedule_ready[port] && entry_queue[port].size() > 0) begin
        int index;
        index = entry_queue[port].pop_front();
        windows[index].transferred = 1;
        windows[index].on_time = windows[index].start - tick_now >= 3;
        if (tick_now >= windows[index].stop)
          windows[index].dropped = core_edge;
      end
    end
  end

  always @(negedge core_clk) begin
    for (int port = 0; port < 2; port++) begin
      if (entry_queue[port].size() > 0) begin
        window_t item;
        item = windows[entry_queue[port][0]];
        cellular_schedule_valid[port] = 1;
        cellular_schedule_data[64 * port +: 64] = {4'h0, 4'(item.group), 4'(item.power_class),
                                                   20'(item.stop - item.start), 32'(item.start)};
      end else begin
        cellular_schedule_valid[port] = 0;
      end
    end
  end

  task automatic entries_taken();
    int guard;
    guard = 0;
    while (entry_queue[0].size() > 0 || entry_queue[1].size() > 0) begin
      @(negedge core_clk);
      guard++;
      if (guard > 2000) begin
        complain("bench: schedule entries not taken");
        break;
      end
    end
    repeat (12) @(negedge core_clk);
  endtask

  // marks: GROUP_RANGE and DERATE_SCALE as written, MARK_CONFIG erase_min 8

  int group_first[16] = '{0, 0, 16, 8, 0, 24, 5, 20, 0, 3, 12, 30, 0, 10, 14, 1};
  int group_last[16] = '{31, 15, 31, 23, 7, 31, 9, 27, 31, 28, 12, 31, 3, 21, 17, 30};
  int class_scale[16] = '{8, 16, 24, 32, 48, 96, 128, 200, 64, 64, 64, 64, 64, 64, 64, 64};
  localparam int ERASE_MIN = 8;

  function automatic logic [7:0] derate(logic [7:0] value, int scale);
    int product;
    int magnitude;
    int result;
    product = int'($signed(value)) * scale;
    magnitude = product < 0 ? -product : product;
    result = (magnitude + 32) / 64;
    if (result > 127)
      result = 127;
    return product < 0 ? 8'(-result) : 8'(result);
  endfunction

  // output of a beat through the windows chosen from a record's list
  function automatic logic [DATA_WIDTH-1:0] marked(logic [DATA_WIDTH-1:0] data, logic [5*LANES-1:0] subbands,
                                                   int first, int count, int chosen);
    logic [DATA_WIDTH-1:0] result;
    for (int lane = 0; lane < LANES; lane++) begin
      int subband;
      int quarter;
      int code;
      int scale;
      subband = int'(subbands[5 * lane +: 5]);
      quarter = subband / 8;
      code = 0;
      scale = 256;
      for (int i = 0; i < count; i++) begin
        if (chosen[i]) begin
          window_t item;
          item = windows[record_window[first + i]];
          if (group_first[item.group] <= subband && subband <= group_last[item.group]) begin
            if (item.power_class >= ERASE_MIN)
              code = 2;
            else if (code < 1)
              code = 1;
          end
          if (item.power_class < ERASE_MIN && group_first[item.group] <= 8 * quarter + 7
              && group_last[item.group] >= 8 * quarter && group_first[item.group] <= group_last[item.group]
              && class_scale[item.power_class] < scale)
            scale = class_scale[item.power_class];
        end
      end
      if (scale == 256)
        scale = 64;
      result[8 * lane +: 8] = code == 2 ? 8'h0 : code == 1 ? derate(data[8 * lane +: 8], scale) : data[8 * lane +: 8];
    end
    return result;
  endfunction

  // the catch-up whose zone holds a tick shown from cycle cs, as its reference edge, or -1
  function automatic longint zone_reference(longint cs, output int zone_kind);
    zone_kind = -1;
    for (int i = events.size() - 1; i >= 0 && i >= events.size() - 8; i--) begin
      int     burst;
      longint low;
      longint high;
      burst = events[i].burst;
      if (burst_count[burst] > 1) begin
        low = burst_first[burst] - T;
        high = burst_last[burst] + burst_mark;
      end else begin
        low = events[i].low - T;
        high = events[i].high + mark_from;
      end
      if (cs >= low && cs < high) begin
        zone_kind = burst_count[burst] > 1 ? 2 : events[i].kind;
        return burst_count[burst] > 1 ? burst_last[burst] : events[i].low;
      end
    end
    return -1;
  endfunction

  function automatic void evaluate_record(int index);
    record_t item;
    item = records[index];
    if (item.kind == KIND_SHOWN) begin
      int zone_kind;
      item.final_at = item.finish + due_end;
      // an end shown while the grid waits for the search is passed by that search
      if (wait_shift > 0 && zone_reference(item.finish, zone_kind) >= 0)
        item.final_at += wait_shift;
      item.shown_due = item.final_at;
      for (int i = events.size() - 1; i >= 0 && i >= events.size() - 16; i--) begin
        int burst;
        burst = events[i].burst;
        if (burst_count[burst] > 1 && item.finish + due_end > burst_first[burst]
            && item.finish < burst_last[burst] + burst_shown && burst_last[burst] + burst_due >= item.final_at) begin
          item.final_at = burst_last[burst] + burst_due;
          // the landing of an earlier catch-up of the group counts as stepped over, even if its end was shown
          if (item.first == events[i].to_symbol && events[i].high < burst_last[burst]) begin
            item.mode = CHECK_KEEP;
            item.nearby = i;
          end
        end
        if (!burst_strict[burst] && item.finish >= burst_first[burst] && item.finish < burst_last[burst] + spacing)
          item.close = 1;
        if (burst_ambiguous[burst] && item.finish + due_end > burst_first[burst]
            && item.finish < burst_last[burst] + spacing)
          item.mode = CHECK_SKIP;
      end
    end else begin
      int burst;
      burst = events[item.event_index].burst;
      if (burst_count[burst] > 1)
        item.final_at = burst_last[burst] + burst_due;
      else
        item.final_at = events[item.event_index].high + due_step;
      if (item.kind == KIND_STEPPED)
        item.mode = CHECK_KEEP;
      for (int i = item.event_index - 1; i >= 0 && events[i].burst == burst; i--)
        if (events[i].to_symbol == item.first)
          item.mode = CHECK_KEEP;
      item.close = !burst_strict[burst];
      if (burst_ambiguous[burst])
        item.mode = CHECK_SKIP;
    end
    item.window_first = record_window.size();
    item.window_count = 0;
    if (item.mode != CHECK_KEEP) begin
      longint low;
      longint high;
      low = boundary(item.first);
      high = boundary(item.first + 1);
      for (int w = windows.size() - 1; w >= 0 && w >= windows.size() - 40; w--) begin
        bit     certain;
        bit     possible;
        longint latest;
        longint reference;
        int     reference_kind;
        if (windows[w].stop <= low || windows[w].start >= high)
          continue;
        certain = 0;
        possible = 0;
        latest = -1;
        reference = -1;
        reference_kind = -1;
        for (int s = spans.size() - 1; s >= 0; s--) begin
          if (spans[s].run != item.run || spans[s].symbol < item.first)
            break;
          if (spans[s].symbol != item.first)
            continue;
          for (longint t = spans[s].first_tick; t < spans[s].first_tick + spans[s].count; t++) begin
            longint cs;
            bit     cut;
            longint zone;
            int     zone_kind;
            if (t < windows[w].start || t >= windows[w].stop)
              continue;
            cs = spans[s].first_cycle + T * (t - spans[s].first_tick);
            if (windows[w].dropped >= 0 && cs >= windows[w].dropped)
              continue;
            cut = spans[s].cut && t == spans[s].first_tick + spans[s].count - 1;
            zone = zone_reference(cs, zone_kind);
            if (cut || zone >= 0 || !windows[w].on_time) begin
              possible = 1;
              if (cs > latest) begin
                latest = cs;
                reference = cut || !windows[w].on_time ? -1 : zone;
                reference_kind = zone_kind;
              end
            end else begin
              certain = 1;
            end
          end
        end
        if (certain || possible) begin
          record_window.push_back(w);
          record_certain.push_back(certain);
          record_latest.push_back(latest);
          record_reference.push_back(reference);
          record_reference_kind.push_back(reference_kind);
          item.window_count++;
          windows_certain += certain;
        end
      end
      if (item.window_count > 5)
        item.unknown = 1;
    end
    item.evaluated = 1;
    records[index] = item;
  endfunction

  // beats

  typedef struct {
    longint                 sampled;
    int                     victim;
    int                     tag;
    logic [DATA_WIDTH-1:0]  data;
    logic [5*LANES-1:0]     subbands;
    logic [TUSER_WIDTH-1:0] user;
    logic [DATA_WIDTH-1:0]  result;
  } beat_t;

  beat_t  flight[$];
  beat_t  returned[$];
  bit     beats_on = 0;
  int     beat_percent = 0;
  int     dense_parity = 0;
  int     tag_list[$];

  // A beat stays on the port until it is taken, and is recorded at the edge that takes it.
  beat_t  offered;
  bit     offer_dense = 0;
  bit     offer_taken = 0;

  always @(posedge core_clk) begin
    if (llr_in_tvalid && llr_in_tready) begin
      offered.sampled = core_edge + 1;
      flight.push_back(offered);
      beats_sent++;
      dense_cycles += offer_dense;
      offer_taken = 1;
    end
  end

  always @(negedge core_clk) begin
    longint e;
    beat_t  item;
    e = core_edge + 1;
    if (offer_taken) begin
      llr_in_tvalid = 0;
      offer_taken = 0;
    end
    if (!llr_in_tvalid && beats_on && tag_list.size() > 0 && e % 4096 != 0
        && (dense || below(100) < beat_percent)) begin
      int parity;
      item.sampled = e;
      // dense stretches carry the victim alone, so that its bank is free only in the cycles the rule asks for
      item.victim = !dense && below(100) < 3 ? (below(2) == 0 ? 3 : (victim + 1 + below(2)) % 3) : victim;
      item.tag = tag_list[below(tag_list.size())];
      parity = dense ? dense_parity : aimed && current > 0 ? int'((current - 1) % 2) : -1;
      for (int tries = 0; tries < 12 && parity >= 0 && item.tag % 2 != parity; tries++)
        item.tag = tag_list[below(tag_list.size())];
      if (parity >= 0 && item.tag % 2 != parity)
        item.tag = (item.tag + 1) % 512;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [63:0] noise;
        noise = next_random();
        item.data[8 * lane +: 8] = noise[7:0];
        item.subbands[5 * lane +: 5] = noise[12:8];
      end
      item.user = '0;
      item.user[1:0] = 2'(item.victim);
      item.user[10:2] = 9'(item.tag);
      for (int lane = 0; lane < LANES; lane++)
        item.user[11 + 5 * lane +: 5] = item.subbands[5 * lane +: 5];
      llr_in_tvalid = 1;
      llr_in_tdata = item.data;
      llr_in_tuser = item.user;
      offered = item;
      offer_dense = dense;
    end
  end

  // llr_in_tready low for three cycles at most, while a mask store writes a pending word
  bit     ready_watch = 0;
  int     ready_low_run = 0;
  int     ready_low_longest = 0;
  int     ready_holds = 0;
  int     ready_low_max = 3;

  always @(posedge core_clk) begin
    if (ready_watch) begin
      if (llr_in_tready !== 1'b1) begin
        ready_low_run++;
        if (ready_low_run > ready_low_longest)
          ready_low_longest = ready_low_run;
        if (ready_low_run == ready_low_max + 1)
          complain($sformatf("cycle %0d: llr_in_tready low for more than %0d cycles in a row", core_edge,
                             ready_low_max));
      end else begin
        ready_holds += ready_low_run > 0;
        ready_low_run = 0;
      end
    end
  end

  // a beat sampled at edge e is on the outputs in cycle e+6
  always @(negedge core_clk) begin
    while (flight.size() > 0 && flight[0].sampled + LATENCY - 1 < core_edge) begin
      complain($sformatf("beat sampled at edge %0d never appeared", flight[0].sampled));
      void'(flight.pop_front());
    end
    if (llr_out_tvalid === 1'b1) begin
      if (flight.size() == 0 || flight[0].sampled + LATENCY - 1 != core_edge) begin
        complain($sformatf("cycle %0d: output beat with none due", core_edge));
      end else begin
        beat_t item;
        item = flight.pop_front();
        if (llr_out_tuser !== item.user)
          complain($sformatf("cycle %0d: llr_out_tuser %h, expected %h", core_edge, llr_out_tuser, item.user));
        item.result = llr_out_tdata;
        returned.push_back(item);
      end
    end
  end

  // the record of the newest symbol of the tag in run r finished by edge e + 8, or -1
  function automatic int record_for(int tag, int run, longint e);
    for (int i = tag_records[tag].size() - 1; i >= 0; i--) begin
      int index;
      index = tag_records[tag][i];
      if (records[index].run < run)
        return -1;
      if (records[index].run == run && records[index].finish <= e + 8)
        return index;
    end
    return -1;
  endfunction

  function automatic int subsets_matched(beat_t item, record_t rec);
    int possible[$];
    int certain_mask;
    int matched;
    certain_mask = 0;
    for (int i = 0; i < rec.window_count; i++) begin
      if (record_certain[rec.window_first + i])
        certain_mask |= 1 << i;
      else
        possible.push_back(i);
    end
    matched = 0;
    for (int subset = 0; subset < (1 << possible.size()); subset++) begin
      int chosen;
      chosen = certain_mask;
      for (int p = 0; p < possible.size(); p++)
        if (subset & (1 << p))
          chosen |= 1 << possible[p];
      if (marked(item.data, item.subbands, rec.window_first, rec.window_count, chosen) === item.result)
        matched |= 1 << subset;
    end
    return matched;
  endfunction

  function automatic string case_text(record_t rec);
    event_t item;
    string  take;
    if (rec.event_index < 0 && rec.nearby < 0)
      return $sformatf("run %0d, no catch-up near", rec.run);
    item = events[rec.event_index >= 0 ? rec.event_index : rec.nearby];
    take = item.kind == EVENT_ENABLE ? " (ring take)" : "";
    return $sformatf("%s at edge %0d%s from symbol %0d to %0d (jump of %0d ticks), group of %0d ending at edge %0d, %0d cycles after the edge before",
                     event_names[item.kind], item.low, take,
                     item.from_symbol, item.to_symbol, item.jump, burst_count[item.burst],
                     burst_last[item.burst],
                     item.burst > 0 ? burst_first[item.burst] - burst_last[item.burst - 1] : -1);
  endfunction

  function automatic void describe(record_t rec, beat_t item);
    $display("  symbol %0d from tick %0d to %0d, %0d windows", rec.first, boundary(rec.first), boundary(rec.first + 1),
             rec.window_count);
    for (int i = 0; i < rec.window_count; i++) begin
      window_t w;
      w = windows[record_window[rec.window_first + i]];
      $display("  window [%0d, %0d) class %0d group %0d timeline %0d on time %0d certain %0d", w.start, w.stop,
               w.power_class, w.group, w.timeline, w.on_time, record_certain[rec.window_first + i]);
    end
    for (int w = windows.size() - 1; w >= 0 && w >= windows.size() - 12; w--)
      $display("  recent window [%0d, %0d) class %0d group %0d", windows[w].start, windows[w].stop,
               windows[w].power_class, windows[w].group);
    for (int s = spans.size() - 1; s >= 0 && s >= spans.size() - 12; s--)
      $display("  span symbol %0d ticks %0d +%0d from cycle %0d cut %0d", spans[s].symbol, spans[s].first_tick,
               spans[s].count, spans[s].first_cycle, spans[s].cut);
    begin
      logic [DATA_WIDTH-1:0] expected;
      expected = marked(item.data, item.subbands, rec.window_first, rec.window_count, (1 << rec.window_count) - 1);
      for (int lane = 0; lane < LANES; lane++)
        if (expected[8 * lane +: 8] !== item.result[8 * lane +: 8])
          $display("  lane %0d subband %0d in %0d out %0d, all windows give %0d", lane, item.subbands[5 * lane +: 5],
                   $signed(item.data[8 * lane +: 8]), $signed(item.result[8 * lane +: 8]),
                   $signed(expected[8 * lane +: 8]));
    end
  endfunction

  // words of the same victim and symbol parity finished in the 12,288 cycles before this one
  function automatic int crowded(int index);
    int count;
    count = 0;
    for (int i = index - 1; i >= 0 && i >= index - 24; i--)
      if (records[i].kind != KIND_STEPPED && records[i].first % 2 == records[index].first % 2
          && records[index].finish - records[i].finish < 3 * 4096)
        count++;
    return count;
  endfunction

  function automatic void check_beat(beat_t item);
    int     run;
    bit     disabled;
    bit     unsure;
    int     index;
    record_t rec;
    longint e;
    int     matched;
    e = item.sampled;
    if (item.victim != victim) begin
      if (contend > 0 && item.victim < 3) begin
        unchecked_other++;
        return;
      end
      checked_other++;
      if (item.result !== item.data)
        complain($sformatf("beat at edge %0d of victim %0d, whose grid is disabled, is not kept", e, item.victim));
      return;
    end
    run = -1;
    disabled = 1;
    unsure = 0;
    for (int i = transitions.size() - 1; i >= 0; i--) begin
      if (transitions[i].take > e + 1)
        continue;
      unsure = e + 1 - transitions[i].take <= 17;
      disabled = !transitions[i].enable;
      run = transitions[i].run;
      break;
    end
    if (unsure)
      return;
    if (disabled) begin
      checked_keep++;
      if (item.result !== item.data)
        complain($sformatf("beat at edge %0d of victim %0d is not kept while the grid is disabled (%s)", e, victim,
                           grid_names[grid_index]));
      return;
    end
    index = record_for(item.tag, run, e);
    if (index < 0)
      return;
    rec = records[index];
    if (rec.unknown || !rec.evaluated)
      return;
    if (rec.mode == CHECK_SKIP) begin
      skipped_ambiguous++;
      return;
    end
    if (rec.mode == CHECK_KEEP) begin
      int     burst;
      longint reference;
      burst = events[rec.event_index >= 0 ? rec.event_index : rec.nearby].burst;
      reference = burst_count[burst] > 1 ? burst_last[burst] : events[rec.event_index].low;
      if (e >= rec.final_at) begin
        if (rec.kind == KIND_STEPPED)
          checked_stepped++;
        else
          checked_as_well++;
        checked_burst += burst_count[burst] > 1;
        if (item.result !== item.data)
          complain($sformatf("seed %0d, %s: beat at edge %0d of tag %0d reads no keep; the symbol was %s (symbols %0d to %0d), final from edge %0d; %s",
                             seed, grid_names[grid_index], e, item.tag,
                             rec.kind == KIND_STEPPED ? "stepped over" : "entered by an earlier catch-up of the group",
                             rec.first, rec.last, rec.final_at, case_text(rec)));
      end else if (item.result !== item.data) begin
        int slot;
        slot = burst_count[burst] > 1 ? 2 : events[rec.event_index].kind;
        if (e - reference > late_step[slot])
          late_step[slot] = e - reference;
        if (e - reference > late_step_by[victim][slot])
          late_step_by[victim][slot] = e - reference;
      end
      return;
    end
    matched = subsets_matched(item, rec);
    if (rec.kind == KIND_CUT) begin
      int     burst;
      longint reference;
      burst = events[rec.event_index].burst;
      reference = burst_count[burst] > 1 ? burst_last[burst] : events[rec.event_index].low;
      if (e >= rec.final_at) begin
        checked_cut++;
        checked_close[1] += rec.close;
        if (matched == 0) begin
          complain($sformatf("seed %0d, %s: beat at edge %0d of tag %0d reads a word other than symbol %0d's, which held the counter before the sync, final from edge %0d (lane 0 %0d, input %0d); %s",
                             seed, grid_names[grid_index], e, item.tag, rec.first, rec.final_at,
                             $signed(item.result[7:0]), $signed(item.data[7:0]), case_text(rec)));
          if (errors <= 3)
            describe(rec, item);
        end
      end else if (matched == 0) begin
        int slot;
        slot = burst_count[burst] > 1 ? 2 : events[rec.event_index].kind;
        if (e - reference > late_cut[slot])
          late_cut[slot] = e - reference;
      end
      return;
    end
    if (rec.kind == KIND_SHOWN) begin
      if (e >= rec.final_at) begin
        if (rec.nearby >= 0)
          checked_shown_catchup++;
        else
          checked_shown++;
        checked_close[0] += rec.close;
        if (matched == 0) begin
          int close;
          close = crowded(index);
          errors_crowded += close >= 2;
          complain($sformatf("seed %0d, %s: beat at edge %0d of tag %0d reads a word other than symbol %0d's, whose end was first shown in cycle %0d, final from edge %0d (lane 0 %0d, input %0d)%s; %s",
                             seed, grid_names[grid_index], e, item.tag, rec.first, rec.finish, rec.final_at,
                             $signed(item.result[7:0]), $signed(item.data[7:0]),
                             close > 0 ? $sformatf(", %0d words of its parity in the 12,288 cycles before", close) : "", case_text(rec)));
          if (errors <= 3)
            describe(rec, item);
        end else if (!rec.measured) begin
          int p;
          p = 0;
          records[index].measured = 1;
          for (int i = 0; i < rec.window_count; i++) begin
            bit seen;
            if (record_certain[rec.window_first + i])
              continue;
            seen = 0;
            for (int subset = 0; subset < 32; subset++)
              if ((matched & (1 << subset)) && (subset & (1 << p)))
                seen = 1;
            if (!seen && record_reference[rec.window_first + i] >= 0) begin
              int slot;
              windows_unmarked++;
              slot = record_reference_kind[rec.window_first + i];
              if (record_latest[rec.window_first + i] - record_reference[rec.window_first + i] > unmarked_latest[slot])
                unmarked_latest[slot] = record_latest[rec.window_first + i] - record_reference[rec.window_first + i];
              if (record_latest[rec.window_first + i] - record_reference[rec.window_first + i] > unmarked_by[victim][slot])
                unmarked_by[victim][slot] = record_latest[rec.window_first + i] - record_reference[rec.window_first + i];
            end
            p++;
          end
        end
      end else if (matched == 0) begin
        if (rec.final_at == rec.shown_due && e - rec.finish > late_shown)
          late_shown = e - rec.finish;
        if (rec.nearby >= 0) begin
          int burst;
          burst = events[rec.nearby].burst;
          if (rec.final_at == rec.shown_due && e - rec.finish > late_shown_catchup)
            late_shown_catchup = e - rec.finish;
          if (rec.final_at == rec.shown_due && e - rec.finish > late_shown_by[victim])
            late_shown_by[victim] = e - rec.finish;
          if (burst_count[burst] > 1 && rec.final_at == burst_last[burst] + burst_due
              && e - burst_last[burst] > late_burst_shown)
            late_burst_shown = e - burst_last[burst];
        end
      end
    end
  endfunction

  // every finished record is evaluated, then every beat that has returned
  function automatic void evaluate();
    while (evaluated_up_to < records.size()) begin
      evaluate_record(evaluated_up_to);
      evaluated_up_to++;
    end
    while (returned.size() > 0)
      check_beat(returned.pop_front());
  endfunction

  // stimulus

  task automatic negedges(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic sync_to(longint target);
    @(negedge core_clk);
    if (trace)
      $display("trace: cycle %0d, sync to %0d from %0d, grid in %0d (B %0d to %0d)", core_edge, target, tick_now, current,
               current >= 0 ? boundary(current) : 0, current >= 0 ? boundary(current + 1) : 0);
    time_sync_valid = 1;
    time_sync_tick = 32'(target);
    sync_pending = 1;
    pending_edge = core_edge + 1;
    pending_value = target;
    @(negedge core_clk);
    time_sync_valid = 0;
    // the model takes the sync at the falling edge of the cycle after it, in a process of its own
    while (sync_pending)
      @(negedge core_clk);
    @(negedge core_clk);
  endtask

  // a sync inside the grid's symbol, or back, which must not start a catch-up
  task automatic sync_inside(longint target);
    int count;
    count = events.size();
    sync_to(target);
    if (events.size() != count)
      complain($sformatf("bench: cycle %0d, the sync to %0d meant to stay inside the symbol started a catch-up",
                         core_edge, target));
  endtask

  task automatic until_tick(longint tick);
    longint guard;
    guard = core_edge + longint'(T) * (tick - tick_now) + 4 * T;
    while (tick_now < tick) begin
      @(negedge core_clk);
      if (core_edge > guard) begin
        complain($sformatf("bench: tick %0d never shown", tick));
        break;
      end
    end
  endtask

  task automatic until_symbol(longint k);
    longint guard;
    guard = core_edge + 60 * T + longint'(T) * (boundary(k) - tick_now);
    while (current < k) begin
      @(negedge core_clk);
      if (core_edge > guard) begin
        complain($sformatf("bench: cycle %0d, the grid never reached symbol %0d (grid in %0d, counter %0d, B(k) %0d)",
                           core_edge, k, current, tick_now, boundary(k)));
        break;
      end
    end
  endtask

  task automatic until_cycle(longint cycle);
    while (core_edge < cycle)
      @(negedge core_clk);
  endtask

  // a window near the end of each symbol, the counter moved to it by a sync inside the symbol
  task automatic premark(int count, ref longint marked_symbols[$]);
    for (int i = 0; i < count; i++) begin
      longint k;
      until_symbol(0);
      k = current;
      if (tick_now < boundary(k + 1) - 14) begin
        void'(add_window(boundary(k + 1) - 4, 2, below(16), random_group(), i % 2));
        entries_taken();
        if (tick_now < boundary(k + 1) - 8)
          sync_inside(boundary(k + 1) - 8);
        marked_symbols.push_back(k);
      end
      until_symbol(k + 1);
      negedges(T + below(T));
    end
  endtask

  function automatic longint landing_offset(longint k, bit after_start);
    longint length;
    int     choice;
    longint offset;
    length = offset_of(k + 1) - offset_of(k);
    choice = below(20);
    if (choice < 5)
      offset = length - 1;
    else if (choice < 8)
      offset = length - 2 - below(6);
    else if (choice < 11)
      offset = 0;
    else
      offset = below_long(length);
    if (offset == 0 && !after_start)
      offset = 1;
    return offset;
  endfunction

  // landing symbol for a jump from g, its tag near the tags just marked
  function automatic longint landing_symbol(longint g, bit long_jump, longint marked_symbols[$]);
    longint aim;
    longint limit;
    longint k;
    aim = marked_symbols.size() > 0 ? marked_symbols[below(marked_symbols.size())] : g - 1;
    aim += below(3);
    if (!long_jump) begin
      if (below(2) == 0)
        return g + 1 + below(600);
      k = aim + 512;
      return k > g ? (k - g <= 600 ? k : g + 600) : g + 1;
    end
    limit = symbol_at(boundary(g) + (64'd1 << 30) - 20000) - g;
    if (below(3) == 0)
      k = aim + 512 * (limit / 512 - 1);
    else
      k = aim + 512 * (2 + below_long(limit / 512 - 2));
    return k > g + 600 ? k : g + 601;
  endfunction

  function automatic void set_tags(longint g, longint c, longint marked_symbols[$]);
    tag_list.delete();
    foreach (marked_symbols[i])
      tag_list.push_back(int'(marked_symbols[i] % 512));
    tag_list.push_back(int'(g % 512));
    for (longint k = c - 3; k <= c + 3; k++)
      if (k >= 0)
        tag_list.push_back(int'(k % 512));
    for (int i = 0; i < 3; i++)
      tag_list.push_back(below(512));
  endfunction

  function automatic void beat_mode();
    int percents[9] = '{0, 1, 3, 10, 20, 50, 70, 85, 97};
    int choice;
    choice = below(10);
    dense = choice < 3 && !light;
    aimed = below(2) && !light;
    dense_parity = below(2);
    beat_percent = percents[light ? below(7) : below(9)];
  endfunction

  // windows of the landing symbol c and of c+1, after a landing at tick landing
  longint landing_window_stop;

  task automatic landing_windows(longint c, longint landing);
    longint stop;
    landing_window_stop = 0;
    if (below(5) == 0)
      return;
    stop = landing + below(10);
    if (stop + 2 <= boundary(c + 1)) begin
      void'(add_window(stop, 1 + below(2), below(16), random_group(), 0));
      landing_window_stop = windows[$].stop;
    end
    if (boundary(c + 1) - 3 > landing + 12 || below(2) == 0)
      void'(add_window(boundary(c + 1) - 3, 2, below(16), random_group(), 1));
    void'(add_window(boundary(c + 1) + 1, 1, below(16), random_group(), 1));
    void'(add_window(boundary(c + 2) - 3, 2, below(16), random_group(), 0));
  endtask

  // after the catch-up, the ends of the grid's symbol and the next one are shown
  task automatic finish_catchup(longint reference);
    until_cycle(reference + 170 + contend_margin);
    if (landing_window_stop > 0)
      until_tick(landing_window_stop);
    if (below(5) == 0 && !no_backward)
      sync_inside(tick_now - 1 - below(30));
    for (int step = 0; step < 2; step++) begin
      longint k;
      k = current;
      if (tick_now < boundary(k + 1) - 14)
        sync_inside(boundary(k + 1) - 8);
      until_symbol(k + 1);
      negedges(2 * T + below(T));
    end
    negedges(260);

    // light beats until the next episode, so that no words of one parity wait from one episode to the next
    dense = 0;
    aimed = 0;
  endtask

  // the next catch-up comes the given number of cycles after the last edge or later
  task automatic space_out(longint cycles);
    dense = 0;
    aimed = 0;
    if (events.size() > 0)
      until_cycle(events[$].high + cycles);
  endtask

  task automatic sync_episode(int number, int kind);
    longint marked_symbols[$];
    longint g;
    longint c;
    longint landing;
    longint largest;
    longint n;
    longint targets[$];
    int     gaps[$];
    int     own;
    beat_mode();
    premark(1 + below(3), marked_symbols);
    g = current;
    c = landing_symbol(g, kind == 1 || (kind == 3 && below(3) == 0), marked_symbols);
    landing = boundary(c) + landing_offset(c, c > g + 1);
    targets.push_back(landing);
    gaps.push_back(0);
    largest = landing;
    if (kind == 3) begin
      int followers;
      followers = 1 + below(3);
      for (int i = 0; i < followers; i++) begin
        longint previous;
        longint next;
        int     choice;
        previous = targets[$];
        choice = below(3);
        if (choice == 0)
          next = boundary(symbol_at(largest) + 1 + below(3)) + below_long(grid.length);
        else if (choice == 1)
          next = previous - 1 - below(40);
        else
          next = previous + 1 + below(20);
        targets.push_back(next);
        gaps.push_back(8 + below(16));
        if (next > largest)
          largest = next;
      end
    end
    c = symbol_at(largest);
    set_tags(g, c, marked_symbols);
    if (below(2) == 0)
      dense_parity = int'(c % 2);
    contend_prepare(largest - tick_now);

    // a window in g before the sync, then the landing's windows
    own = add_window(tick_now + 4, 2, below(16), random_group(), 1);
    landing_windows(c, largest);
    entries_taken();
    until_tick(windows[own].stop + 1);
    contend_release(1);
    if (current != g || tick_now + 2 >= boundary(g + 1)) begin
      complain($sformatf("bench: episode %0d left symbol %0d before its sync", number, g));
      return;
    end
    for (int i = 0; i < targets.size(); i++) begin
      negedges(gaps[i]);
      sync_to(targets[i]);
      if (i == 0)
        n = sync_edge;
    end
    n = sync_edge;
    catchups[kind == 3 ? 2 : kind]++;
    $display("episode %0d: %s, %s from symbol %0d to %0d (%0d syncs), landing %0d ticks into it, beats %s", number,
               grid_names[grid_index], kind == 0 ? "short jump" : kind == 1 ? "long jump" : "burst", g, c,
               targets.size(), largest - boundary(c),
               dense ? "dense" : $sformatf("%0d%%%s", beat_percent, aimed ? " aimed" : ""));
    finish_catchup(n);
  endtask

  // two catch-ups 160 to 16,383 cycles apart, each under the rule for a single edge
  task automatic pair_episode(int number);
    longint marked_symbols[$];
    longint g;
    longint c;
    longint landing;
    longint n;
    longint distance;
    longint first_symbol;
    int     choice;
    int     own;
    beat_mode();
    if (below(3) != 0) begin
      dense = 0;
      aimed = 0;
    end
    premark(1 + below(2), marked_symbols);
    g = current;
    c = landing_symbol(g, below(3) == 0, marked_symbols);
    landing = boundary(c) + landing_offset(c, 1);
    set_tags(g, c, marked_symbols);
    contend_prepare(landing - tick_now);
    own = add_window(tick_now + 4, 2, below(16), random_group(), 1);
    landing_windows(c, landing);
    entries_taken();
    until_tick(windows[own].stop + 1);
    contend_release(1);
    if (current != g || tick_now + 2 >= boundary(g + 1)) begin
      complain($sformatf("bench: episode %0d left symbol %0d before its sync", number, g));
      return;
    end
    sync_to(landing);
    n = sync_edge;
    first_symbol = g;

    choice = below(3);
    distance = choice == 0 ? figure_base[4] + contend_margin + below(240) : choice == 1 ? 400 + below(3600)
               : 4000 + below(spacing - 4100);
    until_cycle(n + 90 > n + distance - 80 ? n + 90 : n + distance - 80);
    g = current;
    c = landing_symbol(g, below(3) == 0, marked_symbols);
    if (c < g + 3)
      c = g + 3;
    landing = boundary(c) + landing_offset(c, 1);
    for (longint k = c - 2; k <= c + 2; k++)
      tag_list.push_back(int'(k % 512));
    landing_windows(c, landing);
    entries_taken();
    if (core_edge > n + distance - 2) begin
      complain($sformatf("bench: episode %0d missed its second sync", number));
      return;
    end
    until_cycle(n + distance - 2);
    sync_to(landing);
    catchups[4]++;
    $display("episode %0d: %s, short or long jump from symbol %0d, then %0d cycles later from %0d to %0d, beats %s",
             number, grid_names[grid_index], first_symbol, sync_edge - n, g, c,
             dense ? "dense" : $sformatf("%0d%%%s", beat_percent, aimed ? " aimed" : ""));
    finish_catchup(sync_edge);
  endtask

  // Four to six catch-ups 160 or more cycles apart, each two or four symbols on, so that the symbols that
  // they leave share one parity. With dense beats of that parity more of its words finish than a bank's
  // pending slots hold.
  task automatic chain_episode(int number);
    longint marked_symbols[$];
    longint g;
    longint c;
    longint n;
    longint targets[$];
    longint distances[$];
    longint symbols[$];
    int     count;
    int     own;
    int     mark_ticks;
    beat_mode();
    dense = !light;
    premark(1, marked_symbols);
    g = current;
    dense_parity = int'(g % 2);
    count = 4 + below(3);
    mark_ticks = (mark_from + T - 1) / T + 1;
    c = g;
    for (int i = 0; i < count; i++) begin
      longint length;
      distances.push_back(figure_base[4] + contend_margin + below(240));
      c += 2 + 2 * below(2);
      length = offset_of(c + 1) - offset_of(c);
      symbols.push_back(c);
      targets.push_back(boundary(c) + below_long(length - distances[i] / T - 8));
    end
    set_tags(g, c, marked_symbols);
    foreach (symbols[i])
      tag_list.push_back(int'(symbols[i] % 512));
    contend_prepare(targets[$] - tick_now);

    // a window in g, one in each landing symbol from n+mark_from on, and the last landing's windows
    own = add_window(tick_now + 4, 2, below(16), random_group(), 1);
    for (int i = 0; i + 1 < count; i++)
      if (T * (mark_ticks + 2) < distances[i + 1])
        void'(add_window(targets[i] + mark_ticks, 1 + below(2), below(16), random_group(), i % 2));
    landing_windows(c, targets[$]);
    entries_taken();
    until_tick(windows[own].stop + 1);
    contend_release(1);
    if (current != g || tick_now + 2 >= boundary(g + 1)) begin
      complain($sformatf("bench: episode %0d left symbol %0d before its sync", number, g));
      return;
    end
    sync_to(targets[0]);
    n = sync_edge;
    for (int i = 1; i < count; i++) begin
      if (current != symbols[i - 1]) begin
        complain($sformatf("bench: episode %0d left symbol %0d before its sync", number, symbols[i - 1]));
        return;
      end
      until_cycle(n + distances[i] - 2);
      sync_to(targets[i]);
      n = sync_edge;
    end
    catchups[5]++;
    $display("episode %0d: %s, %0d catch-ups 160 or more cycles apart from symbol %0d to %0d, beats %s", number,
             grid_names[grid_index], count, g, c, dense ? "dense" : $sformatf("%0d%%%s", beat_percent, aimed ? " aimed" : ""));
    finish_catchup(n);
  endtask

  task automatic enable_episode(int number);
    longint marked_symbols[$];
    longint c;
    longint length;
    longint offset;
    longint take;
    beat_mode();
    premark(1 + below(3), marked_symbols);
    c = marked_symbols.size() > 0 ? marked_symbols[$] % 512 + below(3) : 1 + below(8);
    if (below(2) == 0)
      c += 512 * (1 + below_long(symbol_at(base_tick + (64'd1 << 30)) / 512 - 2));
    if (c < 1)
      c = 1;
    set_tags(c, c, marked_symbols);
    evaluate();
    register_write(grid_register(12'h00), 0, 2);
    contend_prepare(0);

    // B0 such that the counter lies well inside symbol c at the enable, about 16 ticks from now
    length = offset_of(c + 1) - offset_of(c);
    offset = 40 + below_long(length - 80);
    base_tick = tick_now + 16 - offset_of(c) - offset;
    register_write(grid_register(12'h04), 32'(base_tick), 0);
    landing_windows(c, tick_now + 4);
    entries_taken();
    evaluate();
    contend_release(0);
    register_write(grid_register(12'h00), 1, 1);
    catchups[3]++;
    $display("episode %0d: %s, enable with B0 in the past into symbol %0d, beats %s", number,
               grid_names[grid_index], current, dense ? "dense" : $sformatf("%0d%%%s", beat_percent, aimed ? " aimed" : ""));
    finish_catchup(events.size() > 0 && events[$].high > core_edge - 400 ? events[$].high : core_edge);
  endtask

  task automatic configure(int index);
    beats_on = 0;
    negedges(20);
    evaluate();
    if (grid_on)
      register_write(grid_register(12'h00), 0, 2);
    negedges(20);
    evaluate();
    errors_by_victim[victim] += errors - errors_counted;
    errors_counted = errors;
    transitions.delete();
    grid_index = index;
    grid = grids[index];
    victim = grid.victim;
    shift_figures();
    if (contend > 0)
      contend_setup();
    register_write(grid_register(12'h08), {9'h0, 7'(grid.remainder), 16'(grid.length)}, 0);
    register_write(grid_register(12'h0C), {7'h0, 9'(grid.period), 16'(grid.extra)}, 0);
    base_tick = tick_now + 40;
    register_write(grid_register(12'h04), 32'(base_tick), 0);
    register_write(grid_register(12'h00), 1, 1);
    until_symbol(0);
    negedges(T);
  endtask

  task automatic reset_all();
    core_reset_n = 0;
    connectivity_reset_n = 0;
    ring_reset_n = 0;
    #50;
    core_reset_n = 1;
    connectivity_reset_n = 1;
    ring_reset_n = 1;
    @(negedge core_clk);
    while (!llr_in_tready)
      @(negedge core_clk);
    negedges(10);
  endtask

  initial begin
    int episodes;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    no_backward = $test$plusargs("no_backward");
    light = $test$plusargs("light");
    verbose = $test$plusargs("verbose");
    random_state = 64'h1234_5678_9abc_def1 ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    repeat (4) void'(next_random());
    episodes = 30;
    void'($value$plusargs("episodes=%d", episodes));
    void'($value$plusargs("due_end=%d", due_end));
    void'($value$plusargs("due_step=%d", due_step));
    void'($value$plusargs("mark_from=%d", mark_from));
    void'($value$plusargs("burst_gap=%d", burst_gap));
    void'($value$plusargs("burst_due=%d", burst_due));
    void'($value$plusargs("burst_mark=%d", burst_mark));
    void'($value$plusargs("spacing=%d", spacing));
    void'($value$plusargs("ready_low_max=%d", ready_low_max));
    figure_base = '{due_step, mark_from, burst_gap, burst_shown, apart, burst_due, burst_mark};
    contend = $test$plusargs("contend") ? 2 : 0;
    void'($value$plusargs("contend=%d", contend));
    void'($value$plusargs("release_delay=%d", contend_delay));
    void'($value$plusargs("wait=%d", search_wait));
    void'($value$plusargs("wait_nr=%d", search_wait_nr));
    contend_margin = contend > 0 ? 104 : 0;
    void'($value$plusargs("wait_margin=%d", contend_margin));
    $display("catch-up: seed %0d, %0d lanes, bounds %0d after an end, %0d after a step, ticks marked from %0d, groups under %0d cycles final at %0d, marked from %0d, episodes %0d cycles apart",
             seed, LANES, due_end, due_step, mark_from, burst_gap, burst_due, burst_mark, spacing);
    if (contend > 0 || search_wait > 0 || search_wait_nr > 0)
      $display("catch-up: contention level %0d, the other grids at L=256; figures after an edge and ends shown near one later by %0d cycles for LTE and Wi-Fi and %0d for NR; stimulus spaced for waits of %0d",
               contend, search_wait, search_wait_nr, contend_margin);
    reset_all();
    ready_watch = 1;
    sync_to(longint'(next_random() % 64'h1_0000_0000) & 64'h7FFF_FFFF);
    negedges(20);
    for (int v = 0; v < 3; v++) begin
      victim = v;
      register_write(grid_register(12'h10), 32'h0000_0803, 0);
      for (int j = 0; j < 4; j++)
        register_write(grid_register(12'h20 + 4 * j), {8'(class_scale[4 * j + 3]), 8'(class_scale[4 * j + 2]),
                                                      8'(class_scale[4 * j + 1]), 8'(class_scale[4 * j])}, 0);
      for (int j = 0; j < 8; j++)
        register_write(grid_register(12'h40 + 4 * j), {3'h0, 5'(group_last[2 * j + 1]), 3'h0, 5'(group_first[2 * j + 1]),
                                                      3'h0, 5'(group_last[2 * j]), 3'h0, 5'(group_first[2 * j])}, 0);
    end
    for (int index = 0; index < 6; index++) begin
      configure(index);
      beats_on = 1;
      for (int number = 0; number < episodes; number++) begin
        int kind;
        kind = below(20);
        evaluate();
        space_out(spacing + 64);
        if (kind < 5)
          sync_episode(index * episodes + number, 0);
        else if (kind < 9)
          sync_episode(index * episodes + number, 1);
        else if (kind < 13)
          sync_episode(index * episodes + number, 3);
        else if (kind < 16)
          enable_episode(index * episodes + number);
        else if (kind < 18)
          pair_episode(index * episodes + number);
        else
          chain_episode(index * episodes + number);
        evaluate();
      end
    end
    beats_on = 0;
    negedges(40);
    evaluate();
    errors_by_victim[victim] += errors - errors_counted;
    errors_counted = errors;
    begin
      int singles;
      int groups;
      int weak_count;
      int ambiguous;
      singles = 0;
      groups = 0;
      weak_count = 0;
      ambiguous = 0;
      for (int b = 0; b < burst_next; b++) begin
        if (burst_ambiguous[b])
          ambiguous++;
        else if (!burst_strict[b])
          weak_count++;
        else if (burst_count[b] > 1)
          groups++;
        else
          singles++;
      end
      $display("catch-up: %0d episodes: %0d short jumps, %0d long jumps, %0d bursts, %0d enables with B0 in the past, %0d pairs 160 to 16,383 cycles apart, %0d chains of catch-ups 160 or more cycles apart",
               catchups[0] + catchups[1] + catchups[2] + catchups[3] + catchups[4] + catchups[5], catchups[0], catchups[1],
               catchups[2], catchups[3], catchups[4], catchups[5]);
      $display("catch-up: edges as seen: %0d alone and %0d groups 16,384 or more cycles after the one before, %0d edges or groups 160 to 16,383 cycles after, %0d at 96 to 159 (not checked)",
               singles, groups, weak_count, ambiguous);
    end
    $display("catch-up: %0d beats in dense stretches, one free cycle in 4,096", dense_cycles);
    $display("catch-up: llr_in_tready low in %0d runs, the longest %0d cycles", ready_holds, ready_low_longest);
    $display("catch-up: %0d beats sent; beats checked after finality: %0d of stepped-over symbols (%0d after groups), %0d of group landings stepped over, %0d of symbols that held the counter at the sync, %0d of symbols ended near a catch-up, %0d of other symbols, %0d with the grid disabled, %0d of other victims",
             beats_sent, checked_stepped, checked_burst, checked_as_well, checked_cut, checked_shown_catchup, checked_shown,
             checked_keep, checked_other);
    $display("catch-up: latest beat of a stepped-over symbol reading another word: sync n+%0d, enable ring take+%0d, group last n+%0d",
             late_step[0], late_step[1], late_step[2]);
    $display("catch-up: latest beat of the symbol that held the counter reading another word: sync n+%0d, group last n+%0d",
             late_cut[0], late_cut[2]);
    $display("catch-up: latest beat of an ended symbol reading another word: %0d after its end was shown (%0d near a catch-up), group last n+%0d",
             late_shown, late_shown_catchup, late_burst_shown);
    $display("catch-up: %0d windows proven unmarked; latest unmarked tick shown from sync n+%0d, enable ring take+%0d, group last n+%0d; %0d windows certain",
             windows_unmarked, unmarked_latest[0], unmarked_latest[1], unmarked_latest[2], windows_certain);
    $display("catch-up: beats checked after finality of symbols ended or left within 16,384 cycles of an edge 160 to 16,383 cycles after the one before: %0d of ended symbols, %0d of symbols that held the counter",
             checked_close[0], checked_close[1]);
    $display("catch-up: %0d beats of symbols near edges 96 to 159 cycles apart not checked; %0d enables near a boundary skipped",
             skipped_ambiguous, unsure_skipped);
    $display("catch-up: %0d errors, %0d of them beats of an ended symbol that followed two or more words of its parity within 12,288 cycles",
             errors, errors_crowded);
    if (contend > 0) begin
      for (int v = 0; v < 3; v++)
        $display("catch-up: victim %0d, latest beat reading another word: stepped over sync n+%0d, enable ring take+%0d, group last n+%0d; ended near a catch-up %0d after its end; latest unmarked tick shown from sync n+%0d, enable ring take+%0d, group last n+%0d",
                 v, late_step_by[v][0], late_step_by[v][1], late_step_by[v][2], late_shown_by[v], unmarked_by[v][0],
                 unmarked_by[v][1], unmarked_by[v][2]);
      $display("catch-up: errors by victim: NR %0d, LTE %0d, Wi-Fi %0d; %0d beats of the other grids not checked",
               errors_by_victim[0], errors_by_victim[1], errors_by_victim[2], unchecked_other);
    end
    if (errors == 0 && checked_stepped > 0 && checked_shown_catchup > 0 && checked_cut > 0 && checked_close[0] > 0
        && checked_close[1] > 0)
      $display("CATCHUP PASS");
    else
      $display("CATCHUP FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #400ms;
    $display("CATCHUP FAIL time-out");
    $finish;
  end

endmodule
