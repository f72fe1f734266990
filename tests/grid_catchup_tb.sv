// catch-up rule under random and aimed beats, tick of 14 core cycles
module grid_catchup_tb;

  localparam int LANES = idc_pkg::LANES;
  localparam int T = idc_pkg::TICK_CYCLES;
  localparam int L = 256;

  logic core_clk = 0;
  logic connectivity_clk = 0;
  logic ring_clk = 0;
  logic core_reset_n = 0;
  logic connectivity_reset_n = 0;
  logic ring_reset_n = 0;

  always #0.290643 core_clk = ~core_clk;
  initial begin #0.37; forever #1.0416665 connectivity_clk = ~connectivity_clk; end
  initial begin #1.13; forever #5.0 ring_clk = ~ring_clk; end

  logic                  llr_in_tvalid = 0;
  logic                  llr_in_tready;
  logic [8*LANES-1:0]    llr_in_tdata = '0;
  logic [11+5*LANES-1:0] llr_in_tuser = '0;
  logic                  llr_out_tvalid;
  logic [8*LANES-1:0]    llr_out_tdata;
  logic [11+5*LANES-1:0] llr_out_tuser;
  logic [3:0]            cellular_schedule_valid = 0;
  logic [3:0]            cellular_schedule_ready;
  logic [255:0]          cellular_schedule_data = '0;
  logic [3:0]            connectivity_schedule_ready;
  logic                  time_sync_valid = 0;
  logic [31:0]           time_sync_tick = 0;
  logic [3:0]            blank_gate;
  logic                  ring_in_valid;
  logic [49:0]           ring_in_flit;
  logic                  ring_out_valid;
  logic [49:0]           ring_out_flit;
  logic [18:0]           scan_out;

  mudanjiang_idc dut (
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

  // edge count: "cycle c" is the cycle after edge c
  longint cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  int errors = 0;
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

  function automatic logic [31:0] counter_now();
    return dut.u_predictor.counter;
  endfunction

  task automatic negedges(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // counter shows at least tick, taken at a negedge
  task automatic until_tick(logic [31:0] tick);
    @(negedge core_clk);
    while (counter_now() - tick >= 32'h8000_0000)
      @(negedge core_clk);
  endtask

  // the sync is sampled at the next edge, returned
  task automatic sync(logic [31:0] tick, output longint edge_number);
    @(negedge core_clk);
    time_sync_valid = 1;
    time_sync_tick = tick;
    edge_number = cycle + 1;
    @(negedge core_clk);
    time_sync_valid = 0;
  endtask

  task automatic ring_write(logic [11:0] offset, logic [31:0] data);
    u_ring.write({4'h3, offset}, data);
    u_ring.fence();
  endtask

  task automatic push_window(logic [31:0] start, int duration, int power_class, int group);
    @(negedge core_clk);
    cellular_schedule_data[63:0] = {4'h0, 4'(group), 4'(power_class), 20'(duration), start};
    cellular_schedule_valid[0] = 1;
    @(negedge core_clk);
    while (!cellular_schedule_ready[0])
      @(negedge core_clk);
    // ready seen high before the edge that follows, so the entry is taken there
    @(negedge core_clk);
    cellular_schedule_valid[0] = 0;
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

  // rule of a catch-up that starts at edge origin with the grid in symbol grid_symbol:
  // symbol k = grid_symbol + j is final for a beat sampled at edge e when
  //  (a) the counter has passed B(k+1), and e >= first cycle showing B(k+1) + 32 if it showed it,
  //  (b) cycles origin+1 to e-1 hold at least j + RULE_BASE + 3q without a beat of victim 0, q the
  //      symbols grid_symbol+1 to k whose end the counter showed,
  // or (a) alone when symbol k-1 was final before B(k+1) was shown and k-2 DROP_CYCLES before it.
  localparam int TRACK = 1024;
  int          rule_base = 7;
  int          q_cost = 3;
  int          by_drop = 0;
  bit          force_tight = 0;
  int          drop_cycles = 4096;
  logic [31:0] grid_start;
  bit          tracking = 0;
  longint      origin;
  int          grid_symbol;
  int          track_count;
  longint      free_count;
  longint      shown_at[TRACK];
  bit          passed[TRACK];
  longint      final_at[TRACK];
  longint      passed_cycle[TRACK];
  longint      accepted_at[TRACK];
  bit          ever_shown[TRACK];
  longint      tightest = 1000000;
  longint      tightest_q = 1000000;
  int          old_word[TRACK];
  int          errors_rule = 0;
  int          checked_final = 0;
  int          checked_old = 0;
  int          stale_reads = 0;
  int          worst_margin = -1000000;
  int          worst_margin_drop = -1000000;

  localparam int OLD_UNKNOWN = 0;
  localparam int OLD_ERASE = 1;

  function automatic logic [31:0] boundary(int k);
    return grid_start + 32'(k * L);
  endfunction

  // tracked symbols, by place j = k - grid_symbol
  function automatic int q_of(int j);
    int q;
    q = 0;
    for (int i = 1; i <= j; i++)
      q += ever_shown[i];
    return q;
  endfunction

  // beats and free cycles
  bit          beats_on = 0;
  bit          adversary = 0;
  int          beat_percent = 50;
  int          tag_list[$];
  longint      beat_edges[$];
  int          beat_tags[$];
  longint      beat_free[$];

  always @(negedge core_clk) begin
    longint e;
    logic [31:0] t;
    e = cycle + 1;
    t = dut.u_predictor.counter;
    if (tracking) begin
      // words taken by the store in cycle e-1, in order of the symbols with their tag
      // the word of the symbol before the grid's own may still be on its way
      if (dut.g_victim[0].u_store.word_valid && dut.g_victim[0].u_store.word_ready && cycle > origin
          && !(grid_symbol >= 0 && accepted_at[0] < 0 && int'(dut.g_victim[0].u_store.word_symbol) == (grid_symbol + 511) % 512)) begin
        for (int j = 0; j < track_count; j++) begin
          if (accepted_at[j] < 0 && (grid_symbol + j) % 512 == int'(dut.g_victim[0].u_store.word_symbol)) begin
            accepted_at[j] = cycle;
            if (dut.g_victim[0].u_store.word_mask != '0 || dut.g_victim[0].u_store.word_scale != 32'h4040_4040) begin
              errors_rule++;
              $display("ERROR word of place %0d is not all keep", j);
            end
            break;
          end
        end
      end
      // ends shown and passed in cycle e-1
      for (int j = 0; j < track_count; j++) begin
        // a sync back before the end starts the symbol's condition (a) again
        if (passed[j] && t - boundary(grid_symbol + j + 1) >= 32'h8000_0000) begin
          passed[j] = 0;
          shown_at[j] = -1;
        end
        if (!passed[j] && t - boundary(grid_symbol + j + 1) < 32'h8000_0000) begin
          passed[j] = 1;
          if (passed_cycle[j] < 0)
            passed_cycle[j] = cycle;
          if (t == boundary(grid_symbol + j + 1)) begin
            shown_at[j] = cycle;
            ever_shown[j] = 1;
          end
        end
      end
      // finality for beats sampled at edge e
      for (int j = 0; j < track_count; j++) begin
        if (final_at[j] < 0 && passed[j] && (shown_at[j] < 0 || e >= shown_at[j] + 32)) begin
          bit rule_b;
          bit drop;
          rule_b = free_count >= j + rule_base + q_cost * q_of(j);
          drop = j >= 2 && shown_at[j] >= 0 && final_at[j-1] >= 0 && final_at[j-1] <= shown_at[j]
                 && final_at[j-2] >= 0 && final_at[j-2] + drop_cycles <= shown_at[j];
          if (rule_b || drop) begin
            final_at[j] = e;
            by_drop += !rule_b;
            // a beat sampled at edge e is looked up in cycle e, and sees a word taken in cycle e-1
            if (accepted_at[j] < 0 && j > 0) begin
              errors_rule++;
              if (errors_rule < 20)
                $display("ERROR place %0d (symbol %0d) final by the rule from edge %0d, not yet written (q %0d, %0d free)%s",
                         j, grid_symbol + j, e, q_of(j), free_count, drop ? ", by the drop" : "");
            end else if (j > 0 && e - 1 - accepted_at[j] < tightest) begin
              tightest = e - 1 - accepted_at[j];
            end
            if (j > 0 && accepted_at[j] >= 0 && q_of(j) > 0 && rule_b && e - 1 - accepted_at[j] < tightest_q
                && (shown_at[j] < 0 || e > shown_at[j] + 32))
              tightest_q = e - 1 - accepted_at[j];
          end
        end
      end
    end
    llr_in_tvalid = 0;
    if (beats_on && llr_in_tready && tag_list.size() > 0 && below(100) < beat_percent) begin
      int tag;
      tag = tag_list[below(tag_list.size())];
      // aimed beats block the bank whose word the writer waits on
      if (adversary) begin
        bit parity;
        parity = dut.g_victim[0].u_store.word_symbol[0];
        if (!dut.g_victim[0].u_store.pending_valid[parity] && dut.g_victim[0].u_store.pending_valid[!parity])
          parity = !parity;
        for (int tries = 0; tries < 8 && tag % 2 != parity; tries++)
          tag = tag_list[below(tag_list.size())];
      end
      llr_in_tvalid = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        llr_in_tdata[8*lane +: 8] = 8'd100;
        llr_in_tuser[11+5*lane +: 5] = 5'(lane);
      end
      llr_in_tuser[1:0] = 2'd0;
      llr_in_tuser[10:2] = 9'(tag);
      beat_edges.push_back(e);
      beat_tags.push_back(tag);
      beat_free.push_back(free_count);
    end else if (tracking && e > origin) begin
      free_count++;
    end
  end

  // the newest tracked symbol of a tag
  function automatic int place_of(int tag);
    int found;
    found = -1;
    for (int j = 0; j < track_count; j++)
      if ((grid_symbol + j) % 512 == tag)
        found = j;
    return found;
  endfunction

  always @(negedge core_clk) begin
    if (llr_out_tvalid) begin
      longint sampled;
      int tag;
      longint free_then;
      int j;
      bit keep;
      bit erase;
      sampled = beat_edges.pop_front();
      tag = beat_tags.pop_front();
      free_then = beat_free.pop_front();
      keep = 1;
      erase = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        keep &= llr_out_tdata[8*lane +: 8] == 8'd100;
        erase &= llr_out_tdata[8*lane +: 8] == 8'd0;
      end
      j = tracking ? place_of(tag) : -1;
      if (j >= 0 && !passed_at(j, sampled)) begin
        // the older symbol of the tag is still valid, and final since it ended by the sync
        if (old_word[j] == OLD_ERASE && sampled >= origin + 33) begin
          checked_old++;
          if (!erase) begin
            errors_rule++;
            if (errors_rule < 20)
              $display("ERROR beat of tag %0d at edge %0d does not read the erase of the valid older symbol", tag, sampled);
          end
        end
      end else if (j >= 0) begin
        if (final_at[j] >= 0 && sampled >= final_at[j]) begin
          checked_final++;
          if (!keep) begin
            errors_rule++;
            if (errors_rule < 20)
              $display("ERROR beat of tag %0d (place %0d) at edge %0d reads another symbol's word, final from edge %0d",
                       tag, j, sampled, final_at[j]);
          end
        end else if (erase) begin
          int margin;
          stale_reads++;
          margin = int'(free_then) - j - 3 * q_of(j);
          if (passed[j] && (shown_at[j] < 0 || sampled >= shown_at[j] + 32)) begin
            if (q_of(j) == 0 && margin > worst_margin)
              worst_margin = margin;
            if (q_of(j) > 0 && margin > worst_margin_drop)
              worst_margin_drop = margin;
          end
        end
      end
    end
  end

  // symbol j had passed by the cycle before edge e
  function automatic bit passed_at(int j, longint e);
    return passed_cycle[j] >= 0 && passed_cycle[j] < e;
  endfunction

  task automatic start_tracking(longint edge_number, int symbol_number, int count);
    origin = edge_number;
    grid_symbol = symbol_number;
    track_count = count;
    free_count = 0;
    for (int j = 0; j < TRACK; j++) begin
      shown_at[j] = -1;
      passed[j] = 0;
      passed_cycle[j] = -1;
      accepted_at[j] = -1;
      ever_shown[j] = 0;
      final_at[j] = -1;
      old_word[j] = OLD_UNKNOWN;
    end
  endtask

  // erased symbols s to s+2 of the running grid, so each tag's older word is known
  int erased_first;

  task automatic mark_old(int first_new);
    for (int j = 0; j < track_count; j++) begin
      int k;
      k = grid_symbol + j;
      if (k - 512 >= erased_first && k - 512 < erased_first + 3)
        old_word[j] = OLD_ERASE;
    end
  endtask

  function automatic int symbol_of(logic [31:0] t);
    return int'((t - grid_start) / L);
  endfunction

  int percents[10] = '{0, 0, 1, 3, 10, 20, 50, 70, 85, 97};

  task automatic episode(int number);
    int s;
    int g;
    int c;
    int offset;
    int kind;
    bit now;
    longint n;
    logic [31:0] target;
    s = symbol_of(counter_now()) + 2;
    push_window(boundary(s), 3 * L, 15, 0);
    erased_first = s;
    g = s + 3;
    kind = force_tight ? 0 : below(4);
    now = 0;
    // sync right after the grid's own step, or anywhere in the symbol
    if (kind == 0) begin
      until_tick(boundary(g));
      now = force_tight ? 1 : below(2);
      if (!now)
        negedges(below(2));
    end else begin
      until_tick(boundary(g) + 1 + below(200));
    end
    c = s + 512 - 3 + below(9);
    case (force_tight ? 2 : below(4))
      0: offset = L - 1 - below(24);
      1: offset = L - 30 - below(60);
      // the symbol's end comes as the catch-up's last word is written
      2: offset = L - (c - g + 4) / T - below(2);
      default: offset = below(L);
    endcase
    target = boundary(c) + 32'(offset);
    tag_list.delete();
    for (int i = 0; i < 3; i++)
      tag_list.push_back((s + i) % 512);
    tag_list.push_back((g + 1) % 512);
    tag_list.push_back((g + 2) % 512);
    beat_percent = force_tight ? 0 : percents[below(10)];
    adversary = below(2);
    // the grid symbol is the one of the tick shown in the sync's cycle
    if (!now)
      @(negedge core_clk);
    time_sync_valid = 1;
    time_sync_tick = target;
    n = cycle + 1;
    @(negedge core_clk);
    time_sync_valid = 0;
    start_tracking(n, symbol_of(counter_now()), symbol_of(target) + 4 - symbol_of(counter_now()));
    mark_old(0);
    beats_on = 1;
    tracking = 1;
    // a second forward sync during the catch-up continues it
    if (below(4) == 0) begin
      int c2;
      negedges(50 + below(400));
      c2 = c + below(30);
      target = boundary(c2) + 32'(below(L));
      @(negedge core_clk);
      time_sync_valid = 1;
      time_sync_tick = target;
      track_count = symbol_of(target) + 4 - grid_symbol;
      mark_old(0);
      @(negedge core_clk);
      time_sync_valid = 0;
      c = c2;
    end
    $display("episode %0d: sync at edge %0d from symbol %0d into %0d, beats %0d%%%s", number, n, grid_symbol,
             symbol_of(target), beat_percent, adversary ? " aimed" : "");
    // until every tracked symbol is final, or the next symbols' ends are far off
    while (final_at[track_count - 2] < 0 && cycle < n + 120000)
      @(negedge core_clk);
    beats_on = 0;
    negedges(20);
    tracking = 0;
    for (int j = 0; j < track_count - 1; j++)
      if (final_at[j] < 0 && passed[j])
        $display("note: place %0d passed but not final by the rule at the episode end", j);
  endtask

  task automatic enable_episode(int number);
    int s;
    int x;
    int c;
    int offset;
    logic [31:0] enable_tick;
    s = symbol_of(counter_now()) + 2;
    push_window(boundary(s), 3 * L, 15, 0);
    until_tick(boundary(s + 3) + 5);
    negedges(40);
    // the new grid's symbols with the erased tags are stepped over or current
    x = s % 512;
    c = x + below(8);
    if (c < 3)
      c = 3;
    offset = below(L);
    ring_write(12'h200, 0);
    negedges(20);
    grid_start = counter_now() + 2 - 32'(c * L + offset);
    erased_first = s - 512 * ((s - x) / 512) - 512;
    ring_write(12'h204, grid_start);
    tag_list.delete();
    for (int i = 0; i < 3; i++)
      tag_list.push_back((s + i) % 512);
    tag_list.push_back((s + 5) % 512);
    beat_percent = percents[below(10)];
    adversary = below(2);
    fork
      ring_write(12'h200, 1);
      begin
        while (!dut.u_predictor.g_timer[0].u_timer.enable)
          @(negedge core_clk);
        start_tracking(cycle, -1, symbol_of(counter_now()) + 6);
        // older erase words of tags s to s+2, as symbols x to x+2 - 512 of the new numbering
        for (int j = 0; j < track_count; j++) begin
          int k;
          k = j - 1;
          if (k - 512 >= x - 512 && k - 512 < x - 512 + 3)
            old_word[j] = OLD_ERASE;
        end
        beats_on = 1;
        tracking = 1;
      end
    join
    $display("episode %0d: enable at edge %0d into symbol %0d, beats %0d%%%s", number, origin, symbol_of(counter_now()),
             beat_percent, adversary ? " aimed" : "");
    while (final_at[track_count - 2] < 0 && cycle < origin + 120000)
      @(negedge core_clk);
    beats_on = 0;
    negedges(20);
    tracking = 0;
  endtask

  longint trace_from = -1;
  longint trace_to = -1;
  always @(negedge core_clk) begin
    if (cycle >= trace_from && cycle <= trace_to) begin
      if (dut.g_victim[0].u_store.word_valid && dut.g_victim[0].u_store.word_ready)
        $display("%0d: store takes symbol %0d", cycle, dut.g_victim[0].u_store.word_symbol);
      if (time_sync_valid)
        $display("%0d: sync %h sampled next edge", cycle, time_sync_tick);
      if (dut.u_predictor.g_timer[0].u_timer.step)
        $display("%0d: grid steps from %0d stepped %0d waiting %0d idle %0d counter %h boundary %h", cycle,
                 dut.u_predictor.g_timer[0].u_timer.symbol, dut.u_predictor.g_timer[0].u_timer.stepped,
                 dut.u_predictor.g_timer[0].u_timer.waiting, dut.u_predictor.g_timer[0].u_timer.writer_idle,
                 dut.u_predictor.counter, dut.u_predictor.g_timer[0].u_timer.boundary);
      if (tracking && final_at[track_count-3] == cycle + 1)
        $display("%0d: place %0d final from edge %0d, shown at %0d", cycle, track_count - 3, cycle + 1, shown_at[track_count-3]);
    end
  end

  initial begin
    int episodes;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    episodes = 40;
    void'($value$plusargs("episodes=%d", episodes));
    void'($value$plusargs("rule_base=%d", rule_base));
    void'($value$plusargs("q_cost=%d", q_cost));
    force_tight = $test$plusargs("force_tight");
    void'($value$plusargs("seed=%d", random_state));
    reset_all();
    begin
      longint n0;
      @(negedge core_clk);
      time_sync_valid = 1;
      time_sync_tick = 32'd1000;
      @(negedge core_clk);
      time_sync_valid = 0;
    end
    negedges(20);
    ring_write(12'h210, 32'h0000_00FF);
    ring_write(12'h208, L);
    ring_write(12'h20C, 0);
    grid_start = counter_now() + 60;
    ring_write(12'h204, grid_start);
    ring_write(12'h200, 1);
    until_tick(grid_start + 5);
    for (int number = 0; number < episodes; number++) begin
      if (!force_tight && below(5) == 0)
        enable_episode(number);
      else
        episode(number);
    end
    $display("catch-up: %0d beats checked after finality, %0d of valid older symbols, %0d stale reads before it",
             checked_final, checked_old, stale_reads);
    $display("catch-up: largest free cycles less j and 3q at a stale read past (a): %0d stepped over, %0d with q > 0 (the rule needs %0d)",
             worst_margin, worst_margin_drop, rule_base);
    $display("catch-up: %0d symbols final by (a) alone, their two predecessors final early enough", by_drop);
    $display("catch-up: fewest cycles between a word's write and its finality by the rule: %0d, %0d where (b) decides with q > 0",
             tightest, tightest_q);
    if (errors_rule == 0)
      $display("CATCHUP PASS");
    else
      $display("CATCHUP FAIL, %0d errors", errors_rule);
    $finish;
  end

  initial begin
    #200ms;
    $display("CATCHUP FAIL time-out");
    $finish;
  end

endmodule
