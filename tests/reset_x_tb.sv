`timescale 1ns/1ps

module reset_x_tb;

  localparam int LANES = 28;
  localparam int TUSER_WIDTH = 11 + 5 * LANES;

  // minimum reset lengths and the longest clearing of the mask stores
  localparam real CORE_RESET_NS = 2.8;
  localparam real CONNECTIVITY_RESET_NS = 8.4;
  localparam real RING_RESET_NS = 40.0;
  localparam int CLEARING_CYCLES = 264;
  localparam int SETTLE_CYCLES = 600;

  real core_period_ns = 0.678168;
  real connectivity_period_ns = 2.083333;
  real ring_period_ns = 10.0;

  logic core_clk = 1'b0;
  logic connectivity_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_reset_n = 1'b1;
  logic connectivity_reset_n = 1'b1;
  logic ring_reset_n = 1'b1;

  logic                   llr_in_tvalid = 1'b0;
  logic                   llr_in_tready;
  logic [8*LANES-1:0]     llr_in_tdata = '0;
  logic [TUSER_WIDTH-1:0] llr_in_tuser = '0;
  logic                   llr_out_tvalid;
  logic [8*LANES-1:0]     llr_out_tdata;
  logic [TUSER_WIDTH-1:0] llr_out_tuser;
  logic [3:0]             cellular_schedule_valid = '0;
  logic [3:0]             cellular_schedule_ready;
  logic [255:0]           cellular_schedule_data = '0;
  logic [3:0]             connectivity_schedule_valid = '0;
  logic [3:0]             connectivity_schedule_ready;
  logic [255:0]           connectivity_schedule_data = '0;
  logic                   time_sync_valid = 1'b0;
  logic [31:0]            time_sync_tick = '0;
  logic [3:0]             blank_gate;
  logic                   ring_in_valid = 1'b0;
  logic [49:0]            ring_in_flit = '0;
  logic                   ring_out_valid;
  logic [49:0]            ring_out_flit;
  logic                   scan_enable = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [18:0]            scan_in = '0;
  logic [18:0]            scan_out;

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
    .scan_mode                   (scan_mode),
    .scan_in                     (scan_in),
    .scan_out                    (scan_out)
  );

  // clocks
  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial forever #(connectivity_period_ns / 2.0) connectivity_clk = ~connectivity_clk;

  initial forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;

  // control outputs, sampled at the falling edge of their own clock
  bit   watch_core;
  bit   watch_connectivity;
  bit   watch_ring;
  int   unknown_samples;
  int   value_errors;
  int   core_edges;

  always @(posedge core_clk) core_edges++;

  task automatic unknown(input string name, input string value);
    unknown_samples++;
    if (unknown_samples <= 20)
      $display("RESET-X ERROR %0t: %s is %s", $realtime, name, value);
  endtask

  always @(negedge core_clk) begin
    if (watch_core) begin
      if ($isunknown(llr_in_tready))
        unknown("llr_in_tready", $sformatf("%b", llr_in_tready));
      if ($isunknown(llr_out_tvalid))
        unknown("llr_out_tvalid", $sformatf("%b", llr_out_tvalid));
      if ($isunknown(cellular_schedule_ready))
        unknown("cellular_schedule_ready", $sformatf("%b", cellular_schedule_ready));
      if ($isunknown(blank_gate))
        unknown("blank_gate", $sformatf("%b", blank_gate));
    end
  end

  always @(negedge connectivity_clk) begin
    if (watch_connectivity && $isunknown(connectivity_schedule_ready))
      unknown("connectivity_schedule_ready", $sformatf("%b", connectivity_schedule_ready));
  end

  always @(negedge ring_clk) begin
    if (watch_ring && $isunknown(ring_out_valid))
      unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
  end

  task automatic expect_value(input string name, input logic [3:0] value, input logic [3:0] expected);
    if (value !== expected) begin
      value_errors++;
      $display("RESET-X ERROR %0t: %s is %b, expected %b", $realtime, name, value, expected);
    end
  endtask

  // values just before each release, when the reset has been seen for more than two cycles
  task automatic check_in_reset(input bit core, input bit connectivity, input bit ring);
    if (core) begin
      expect_value("llr_in_tready in reset", 4'(llr_in_tready), 4'b0);
      expect_value("llr_out_tvalid in reset", 4'(llr_out_tvalid), 4'b0);
      expect_value("cellular_schedule_ready in reset", cellular_schedule_ready, 4'b0);
      expect_value("blank_gate in reset", blank_gate, 4'b0);
    end
    if (connectivity)
      expect_value("connectivity_schedule_ready in reset", connectivity_schedule_ready, 4'b0);
    if (ring)
      expect_value("ring_out_valid in reset", 4'(ring_out_valid), 4'b0);
  endtask

  task automatic check_idle(input string phase);
    expect_value({"llr_in_tready after ", phase}, 4'(llr_in_tready), 4'b1);
    expect_value({"llr_out_tvalid after ", phase}, 4'(llr_out_tvalid), 4'b0);
    expect_value({"cellular_schedule_ready after ", phase}, cellular_schedule_ready, 4'hf);
    expect_value({"connectivity_schedule_ready after ", phase}, connectivity_schedule_ready, 4'hf);
    expect_value({"blank_gate after ", phase}, blank_gate, 4'h0);
    expect_value({"ring_out_valid after ", phase}, 4'(ring_out_valid), 4'b0);
  endtask

  // the selected resets fall together at an odd phase and each rises after its minimum length
  task automatic apply_resets(input string phase, input bit core, input bit connectivity, input bit ring);
    int   release_edge;
    int   ready_edge;
    realtime assert_time;

    #(0.1373);
    assert_time = $realtime;
    if (core)
      core_reset_n = 1'b0;
    if (connectivity)
      connectivity_reset_n = 1'b0;
    if (ring)
      ring_reset_n = 1'b0;

    // each output is watched from two cycles of its own clock after the first assertion on
    fork
      if (core && !watch_core) begin
        repeat (2) @(posedge core_clk);
        #(0.01);
        watch_core = 1'b1;
      end
      if (connectivity && !watch_connectivity) begin
        repeat (2) @(posedge connectivity_clk);
        #(0.01);
        watch_connectivity = 1'b1;
      end
      if (ring && !watch_ring) begin
        repeat (2) @(posedge ring_clk);
        #(0.01);
        watch_ring = 1'b1;
      end
      if (core) begin
        #(assert_time + CORE_RESET_NS - 0.001 - $realtime);
        check_in_reset(1'b1, 1'b0, 1'b0);
        #(0.001);
        core_reset_n = 1'b1;
        release_edge = core_edges;
      end
      if (connectivity) begin
        #(assert_time + CONNECTIVITY_RESET_NS - 0.001 - $realtime);
        check_in_reset(1'b0, 1'b1, 1'b0);
        #(0.001);
        connectivity_reset_n = 1'b1;
      end
      if (ring) begin
        #(assert_time + RING_RESET_NS - 0.001 - $realtime);
        check_in_reset(1'b0, 1'b0, 1'b1);
        #(0.001);
        ring_reset_n = 1'b1;
      end
    join

    // llr input ready returns once the mask stores are cleared
    if (core) begin
      ready_edge = -1;
      repeat (SETTLE_CYCLES) begin
        @(negedge core_clk);
        if (ready_edge < 0 && llr_in_tready === 1'b1)
          ready_edge = core_edges - release_edge;
      end
      if (ready_edge < 0 || ready_edge > CLEARING_CYCLES) begin
        value_errors++;
        $display("RESET-X ERROR %s: llr_in_tready high %0d cycles after the release, limit %0d", phase, ready_edge,
                 CLEARING_CYCLES);
      end else begin
        $display("RESET-X %s: llr_in_tready high %0d cycles after the release", phase, ready_edge);
      end
    end else begin
      repeat (SETTLE_CYCLES) @(negedge core_clk);
    end
    check_idle(phase);
    $display("RESET-X %0t: %s done, %0d unknown samples and %0d value errors so far", $realtime, phase,
             unknown_samples, value_errors);
  endtask

  initial begin
    int unknown_at_start;

    $timeformat(-9, 3, " ns", 0);
    $display("RESET-X start: every register and memory unknown, inputs idle, clocks running");

    // the resets fall before the first clock edge, so that no register settles by chance before them
    #(0.1);

    // a run that starts from known values proves nothing
    unknown_at_start = $countbits({llr_in_tready, llr_out_tvalid, cellular_schedule_ready, blank_gate,
                                   connectivity_schedule_ready, ring_out_valid}, 1'bx, 1'bz);
    $display("RESET-X %0t: %0d of 15 control output bits unknown before the first reset", $realtime,
             unknown_at_start);
    if (unknown_at_start == 0) begin
      $display("RESET-X FAIL: the control outputs were known before any reset, so the run is not four-state");
      $fatal(1, "reset check did not start from unknown values");
    end
    apply_resets("all three resets", 1'b1, 1'b1, 1'b1);
    apply_resets("core reset", 1'b1, 1'b0, 1'b0);
    apply_resets("connectivity reset", 1'b0, 1'b1, 1'b0);
    apply_resets("ring reset", 1'b0, 1'b0, 1'b1);

    if (unknown_samples == 0 && value_errors == 0) begin
      $display("RESET-X PASS: no unknown control output after any reset");
      $finish;
    end
    $display("RESET-X FAIL: %0d unknown samples, %0d value errors", unknown_samples, value_errors);
    $fatal(1, "reset check failed");
  end

  // watchdog
  initial begin
    #(20000.0);
    $display("RESET-X FAIL: the run did not end");
    $fatal(1, "reset check timed out");
  end

endmodule
