`timescale 1ns/1ps

module scan_shift_tb;

  localparam int LANES = 28;
  localparam int TUSER_WIDTH = 11 + 5 * LANES;
  localparam int CHAINS = 19;
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD_NS = 10.0;

  logic clock = 1'b0;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              llr_in_tready;
  logic              llr_out_tvalid;
  logic [8*LANES-1:0]     llr_out_tdata;
  logic [TUSER_WIDTH-1:0] llr_out_tuser;
  logic [3:0]        cellular_schedule_ready;
  logic [3:0]        connectivity_schedule_ready;
  logic [3:0]        blank_gate;
  logic              ring_out_valid;
  logic [49:0]       ring_out_flit;

  // every chain's clock runs in phase at the shift period, resets held off
  mudanjiang_idc dut (
    .core_clk                    (clock),
    .core_reset_n                (1'b1),
    .connectivity_clk            (clock),
    .connectivity_reset_n        (1'b1),
    .ring_clk                    (clock),
    .ring_reset_n                (1'b1),
    .llr_in_tvalid               (1'b0),
    .llr_in_tready               (llr_in_tready),
    .llr_in_tdata                ('0),
    .llr_in_tuser                ('0),
    .llr_out_tvalid              (llr_out_tvalid),
    .llr_out_tdata               (llr_out_tdata),
    .llr_out_tuser               (llr_out_tuser),
    .cellular_schedule_valid     (4'b0),
    .cellular_schedule_ready     (cellular_schedule_ready),
    .cellular_schedule_data      (256'b0),
    .connectivity_schedule_valid (4'b0),
    .connectivity_schedule_ready (connectivity_schedule_ready),
    .connectivity_schedule_data  (256'b0),
    .time_sync_valid             (1'b0),
    .time_sync_tick              (32'b0),
    .blank_gate                  (blank_gate),
    .ring_in_valid               (1'b0),
    .ring_in_flit                (50'b0),
    .ring_out_valid              (ring_out_valid),
    .ring_out_flit               (ring_out_flit),
    .scan_enable                 (1'b1),
    .scan_mode                   (1'b1),
    .scan_in                     (scan_in),
    .scan_out                    (scan_out)
  );

  initial forever #(PERIOD_NS / 2.0) clock = ~clock;

  // one stimulus word a cycle, applied and sampled half a period away from the rising edge
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  string stimulus_file;
  string response_file;
  int    cycles;
  int    response;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN-SHIFT FAIL: +stimulus=, +response= and +cycles= are needed");
      $fatal(1, "missing arguments");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN-SHIFT FAIL: %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $fatal(1, "bad cycle count");
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $display("SCAN-SHIFT FAIL: cannot write %s", response_file);
      $fatal(1, "no response file");
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fwrite(response, "%b\n", scan_out);
      scan_in = stimulus[cycle];
      @(posedge clock);
      #(PERIOD_NS / 2.0);
    end
    $fclose(response);
    $display("SCAN-SHIFT shifted %0d cycles at %.1f ns", cycles, PERIOD_NS);
    $finish;
  end

endmodule
