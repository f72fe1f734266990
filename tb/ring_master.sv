module ring_master (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        core_reset_n,
  output logic        ring_in_valid,
  output logic [49:0] ring_in_flit,
  input  logic        ring_out_valid,
  input  logic [49:0] ring_out_flit
);

  localparam logic [1:0] OPCODE_IDLE = 2'd0;
  localparam logic [1:0] OPCODE_WRITE = 2'd1;
  localparam logic [1:0] OPCODE_READ = 2'd2;
  localparam logic [1:0] OPCODE_RESPONSE = 2'd3;
  localparam int EFFECT_CYCLES = 6;
  localparam int RESPONSE_LIMIT = 400;
  localparam int RESET_GRACE = 3;

  typedef struct {
    int          id;
    logic [1:0]  opcode;
    logic [15:0] address;
    logic [31:0] data;
    bit          request;
    int          tries;
    longint      taken_at;
    bit          may_fail;
  } flit_t;

  typedef struct {
    int          id;
    longint      sampled;
    bit          taken;
  } attempt_t;

  flit_t issue_queue[$];
  flit_t resend_queue[$];
  flit_t read_queue[$];
  flit_t write_queue[$];
  flit_t sent;
  bit    sent_present;

  bit          done[int];
  bit          lost[int];
  bit          failed[int];
  logic [31:0] result[int];
  int          tries[int];
  longint      taken_edge[int];

  longint ring_edge;
  longint ring_reset_age;
  longint core_assert_edge;
  longint core_release_edge;
  longint ring_release_edge;
  int     next_id;
  int     errors;
  int     passed;
  int     taken;
  int     responses;
  int     error_responses;
  int     foreign_sent;
  bit     foreign_traffic;
  bit     idle_as_valid;
  bit     issue_first;
  bit     test_mode;
  bit     log_attempts;
  attempt_t attempts[$];
  logic [63:0] random_state;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_flit = '0;
    ring_edge = 0;
    ring_reset_age = 0;
    core_assert_edge = -100;
    core_release_edge = -100;
    ring_release_edge = -100;
    next_id = 1;
    errors = 0;
    passed = 0;
    taken = 0;
    responses = 0;
    error_responses = 0;
    foreign_sent = 0;
    foreign_traffic = 1'b0;
    idle_as_valid = 1'b0;
    issue_first = 1'b0;
    test_mode = 1'b0;
    log_attempts = 1'b0;
    sent_present = 1'b0;
    random_state = 64'h1234_5678_9ABC_DEF1;
  end

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic void complain(string text);
    errors++;
    $display("ERROR ring %0t: %s", $realtime, text);
  endfunction

  function automatic bit for_node(logic [1:0] opcode, logic [15:0] address);
    return (opcode == OPCODE_WRITE || opcode == OPCODE_READ) && address[15:12] == 4'h3;
  endfunction

  function automatic logic [49:0] pack(flit_t flit);
    return {flit.opcode, flit.address, flit.data};
  endfunction

  always @(posedge ring_clk) begin
    ring_edge <= ring_edge + 1;
    if (!ring_reset_n)
      ring_reset_age <= ring_reset_age + 1;
    else
      ring_reset_age <= 0;
  end

  // reads in flight when the core resets may end in an error response
  always @(negedge core_reset_n) begin
    core_assert_edge = ring_edge;
    foreach (read_queue[i]) read_queue[i].may_fail = 1'b1;
    if (sent_present) sent.may_fail = 1'b1;
  end

  always @(posedge core_reset_n) core_release_edge = ring_edge;

  always @(posedge ring_reset_n) ring_release_edge = ring_edge;

  always @(negedge ring_reset_n) forget();

  function automatic void forget();
    foreach (read_queue[i]) begin
      lost[read_queue[i].id] = 1'b1;
      done[read_queue[i].id] = 1'b1;
    end
    foreach (write_queue[i]) begin
      lost[write_queue[i].id] = 1'b1;
      done[write_queue[i].id] = 1'b1;
    end
    foreach (issue_queue[i]) begin
      lost[issue_queue[i].id] = 1'b1;
      done[issue_queue[i].id] = 1'b1;
    end
    foreach (resend_queue[i]) begin
      lost[resend_queue[i].id] = 1'b1;
      done[resend_queue[i].id] = 1'b1;
    end
    if (sent_present && sent.request) begin
      lost[sent.id] = 1'b1;
      done[sent.id] = 1'b1;
    end
    read_queue.delete();
    write_queue.delete();
    issue_queue.delete();
    resend_queue.delete();
    sent_present = 1'b0;
  endfunction

  always @(negedge ring_clk) step();

  function automatic void step();
    logic        out_valid;
    logic [49:0] out_flit;
    logic [1:0]  out_opcode;
    logic [15:0] out_address;
    logic [31:0] out_data;
    bit          empty_out;
    bit          core_blocked;
    flit_t       next;
    logic [63:0] noise;

    out_valid = ring_out_valid;
    out_flit = ring_out_flit;
    out_opcode = out_flit[49:48];
    out_address = out_flit[47:32];
    out_data = out_flit[31:0];
    empty_out = !out_valid || out_opcode == OPCODE_IDLE;

    if ((ring_reset_n || ring_reset_age >= RESET_GRACE) && ring_edge > RESET_GRACE
        && ($isunknown(ring_out_valid) || (ring_out_valid === 1'b1 && $isunknown(ring_out_flit))))
      complain("ring output unknown");
    if (test_mode && ring_reset_n && ring_edge <= ring_release_edge + 1 && out_valid !== 1'b0)
      complain("ring_out_valid high before the first ring edge after the release in test mode");
    if (!ring_reset_n) begin
      if (ring_reset_age >= RESET_GRACE && out_valid !== 1'b0)
        complain("ring_out_valid high in ring reset");
      ring_in_valid = 1'b0;
      ring_in_flit = '0;
      sent_present = 1'b0;
      return;
    end

    // the slot that the node forwards now is the one sent a cycle ago
    if (sent_present) begin
      // the node sees a core reset from one ring cycle after its assertion to three after its release, or
      // to the first edge that samples the release in test mode
      core_blocked = core_assert_edge >= 0 && ring_edge >= core_assert_edge + 2
                     && (core_release_edge < core_assert_edge || ring_edge <= core_release_edge + (test_mode ? 1 : 3));
      if (sent.request) begin
        if (log_attempts)
          attempts.push_back('{sent.id, ring_edge, !(out_valid && out_flit == pack(sent))});
        if (out_valid && out_flit == pack(sent)) begin
          passed++;
          sent.tries++;
          resend_queue.push_back(sent);
        end else begin
          if (core_blocked)
            complain($sformatf("request %h taken while the node sees the core in reset", pack(sent)));
          taken++;
          sent.taken_at = ring_edge;
          if ($test$plusargs("trace"))
            $display("ring edge %0d: request %h taken", ring_edge, pack(sent));
          if (sent.opcode == OPCODE_READ)
            read_queue.push_back(sent);
          else
            write_queue.push_back(sent);
          tries[sent.id] = sent.tries;
          taken_edge[sent.id] = ring_edge;
          if (!empty_out && out_opcode != OPCODE_RESPONSE)
            complain($sformatf("slot of a taken request holds %h", out_flit));
        end
      end else if (sent.opcode != OPCODE_IDLE) begin
        if (!(out_valid && out_flit == pack(sent)))
          complain($sformatf("flit %h not forwarded unchanged, seen %b %h", pack(sent), out_valid, out_flit));
      end else if (!empty_out && out_opcode != OPCODE_RESPONSE) begin
        complain($sformatf("empty slot became %h", out_flit));
      end
    end else if (!empty_out && out_opcode != OPCODE_RESPONSE) begin
      complain($sformatf("flit %h from an empty ring", out_flit));
    end

    // a response takes an empty slot
    if (!empty_out && out_opcode == OPCODE_RESPONSE && !(sent_present && !sent.request && sent.opcode != OPCODE_IDLE)) begin
      if (read_queue.size() == 0) begin
        complain($sformatf("response %h with no read outstanding", out_flit));
      end else begin
        flit_t read;
        read = read_queue[0];
        read_queue.delete(0);
        responses++;
        if ($test$plusargs("trace"))
          $display("ring edge %0d: response %h to the read of %h taken at edge %0d", ring_edge, out_flit, read.address, read.taken_at);
        if (out_address == read.address) begin
          result[read.id] = out_data;
          failed[read.id] = 1'b0;
        end else if (out_address == (read.address | 16'h0001) && out_data == 32'h0 && read.may_fail) begin
          result[read.id] = 32'h0;
          failed[read.id] = 1'b1;
          error_responses++;
        end else begin
          complain($sformatf("response %h to the read of %h", out_flit, read.address));
        end
        done[read.id] = 1'b1;
      end
    end

    if (read_queue.size() > 0 && ring_edge - read_queue[0].taken_at > RESPONSE_LIMIT) begin
      complain($sformatf("no response to the read of %h", read_queue[0].address));
      lost[read_queue[0].id] = 1'b1;
      done[read_queue[0].id] = 1'b1;
      read_queue.delete(0);
    end

    while (write_queue.size() > 0 && ring_edge - write_queue[0].taken_at >= EFFECT_CYCLES) begin
      done[write_queue[0].id] = 1'b1;
      write_queue.delete(0);
    end

    // the ring is used four cycles after its reset, and from the first edge after the release in test mode
    if (ring_edge - ring_release_edge < (test_mode ? 1 : 4)) begin
      ring_in_valid = 1'b0;
      ring_in_flit = '0;
      sent_present = 1'b0;
      return;
    end

    // next slot; with issue_first the master sends new requests before those that came back, as a master
    // on a longer ring does, which has sent them before it sees the others return
    if (issue_first && issue_queue.size() > 0) begin
      next = issue_queue[0];
      issue_queue.delete(0);
    end else if (resend_queue.size() > 0) begin
      next = resend_queue[0];
      resend_queue.delete(0);
    end else if (issue_queue.size() > 0) begin
      next = issue_queue[0];
      issue_queue.delete(0);
    end else if (foreign_traffic && next_random() % 4 == 0) begin
      logic [63:0] value;
      value = next_random();
      next.id = 0;
      next.request = 1'b0;
      next.opcode = value[1:0];
      next.address = value[31:16];
      next.data = value[63:32];
      next.tries = 0;
      next.may_fail = 1'b0;
      if (next.opcode != OPCODE_RESPONSE && next.address[15:12] == 4'h3)
        next.address[15:12] = 4'h5;
      if (next.opcode == OPCODE_IDLE)
        next.opcode = OPCODE_RESPONSE;
      foreign_sent++;
    end else begin
      next.id = 0;
      next.request = 1'b0;
      next.opcode = OPCODE_IDLE;
      next.address = 16'h0;
      next.data = 32'h0;
      next.tries = 0;
      next.may_fail = 1'b0;
    end
    sent = next;
    sent_present = 1'b1;
    noise = next_random();
    ring_in_valid = next.opcode != OPCODE_IDLE || (idle_as_valid && noise[63]);
    ring_in_flit = next.opcode == OPCODE_IDLE ? {2'b00, noise[47:0]} : pack(next);
  endfunction

  // requests

  function automatic int post(logic [1:0] opcode, logic [15:0] address, logic [31:0] data);
    flit_t flit;
    flit.id = next_id;
    flit.opcode = opcode;
    flit.address = address;
    flit.data = data;
    flit.request = for_node(opcode, address);
    flit.tries = 0;
    flit.taken_at = 0;
    flit.may_fail = 1'b0;
    next_id++;
    done[flit.id] = 1'b0;
    lost[flit.id] = 1'b0;
    failed[flit.id] = 1'b0;
    result[flit.id] = 32'h0;
    tries[flit.id] = 0;
    taken_edge[flit.id] = -1;
    issue_queue.push_back(flit);
    return flit.id;
  endfunction

  task automatic wait_done(int id);
    while (!done[id])
      @(posedge ring_clk);
  endtask

  task automatic write(logic [15:0] address, logic [31:0] data);
    int id;
    id = post(OPCODE_WRITE, address, data);
    wait_done(id);
  endtask

  task automatic read(logic [15:0] address, output logic [31:0] data, output bit error);
    int id;
    id = post(OPCODE_READ, address, 32'h0);
    wait_done(id);
    data = result[id];
    error = failed[id] || lost[id];
  endtask

  // every request is taken, reads are answered and writes have taken effect
  task automatic fence();
    while (issue_queue.size() > 0 || resend_queue.size() > 0 || read_queue.size() > 0
           || write_queue.size() > 0 || (sent_present && sent.request))
      @(posedge ring_clk);
  endtask

  // every request is taken, so the node keeps their order from here on
  task automatic fence_taken();
    while (issue_queue.size() > 0 || resend_queue.size() > 0 || (sent_present && sent.request))
      @(posedge ring_clk);
  endtask

  function automatic bit idle();
    return issue_queue.size() == 0 && resend_queue.size() == 0 && read_queue.size() == 0
           && write_queue.size() == 0 && !(sent_present && sent.request);
  endfunction

endmodule
