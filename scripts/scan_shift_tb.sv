// ============================================================================
// scan_shift_tb.sv : shift test through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // The pattern fills every chain, then leaves it for longer than its length
  localparam int SHIFT_CYCLES = 2 * LONGEST_CHAIN + 64;

  // Shift mode runs both clocks at 100 MHz, and each reset is held for its
  // minimum of three core_clk periods. The cfg_clk offset keeps the two
  // domains apart.
  localparam real PERIOD_NS    = 10.0;
  localparam real CFG_PHASE_NS = 3.3;
  localparam real RESET_NS     = 3 * PERIOD_NS;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         core_clk   = 1'b0;
  logic         cfg_clk    = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n  = 1'b0;
  logic         test_mode  = 1'b1;
  logic         scan_en    = 1'b1;
  logic [15:0]  core_scan_in = '0;
  logic         cfg_scan_in  = 1'b0;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  logic         dma_ready;
  logic [2:0]   dma_class_room;
  logic         tx_valid;
  logic [511:0] tx_data;
  logic         tx_sop;
  logic         tx_eop;
  logic [4:0]   tx_dwords;
  logic         cfg_pkt_ready;

  assign scan_in = {cfg_scan_in, core_scan_in};

  txarb dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .dma_valid       (1'b0),
    .dma_ready       (dma_ready),
    .dma_data        (512'd0),
    .dma_sop         (1'b0),
    .dma_eop         (1'b0),
    .dma_hdr         (128'd0),
    .dma_func        (8'd0),
    .dma_class       (2'd0),
    .dma_last_bytes  (7'd0),
    .dma_class_room  (dma_class_room),
    .tx_valid        (tx_valid),
    .tx_ready        (1'b0),
    .tx_data         (tx_data),
    .tx_sop          (tx_sop),
    .tx_eop          (tx_eop),
    .tx_dwords       (tx_dwords),
    .fc_valid        (1'b0),
    .fc_class        (2'd0),
    .fc_hdr_credits  (12'd0),
    .fc_data_credits (16'd0),
    .cfg_pkt_valid   (1'b0),
    .cfg_pkt_ready   (cfg_pkt_ready),
    .cfg_pkt_data    (32'd0),
    .cfg_pkt_last    (1'b0),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Clocks and patterns
  // ==========================================================================

  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(CFG_PHASE_NS);
    forever #(PERIOD_NS / 2) cfg_clk = ~cfg_clk;
  end

  bit pattern [CHAIN_COUNT][SHIFT_CYCLES];
  bit observed [CHAIN_COUNT][SHIFT_CYCLES + 1];
  int mismatches [CHAIN_COUNT];
  int first_mismatch [CHAIN_COUNT];
  int checked [CHAIN_COUNT];

  // One 32-bit LFSR per chain with its own seed, so that chains which were
  // swapped or joined would not carry the same bits
  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
      end
      mismatches[chain]     = 0;
      first_mismatch[chain] = -1;
      checked[chain]        = 0;
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // After k rising edges, scan_out of a chain of length N shows the bit
  // shifted in before edge k - N + 1, inverted N times. Inputs change and
  // outputs are read at the falling edge.
  task automatic check_and_drive(input int chain, input int cycle);
    logic expected;
    logic seen;
    observed[chain][cycle] = scan_out[chain];
    if (cycle >= CHAIN_LENGTH[chain]) begin
      expected = pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
      seen     = scan_out[chain];
      checked[chain]++;
      if (seen !== expected) begin
        if (mismatches[chain] == 0)
          first_mismatch[chain] = cycle;
        mismatches[chain]++;
      end
    end
    if (cycle < SHIFT_CYCLES) begin
      if (CHAIN_ON_CFG_CLK[chain])
        cfg_scan_in = pattern[chain][cycle];
      else
        core_scan_in[chain] = pattern[chain][cycle];
    end
  endtask

  task automatic shift_core();
    for (int cycle = 0; cycle <= SHIFT_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        if (!CHAIN_ON_CFG_CLK[chain])
          check_and_drive(chain, cycle);
    end
  endtask

  task automatic shift_cfg();
    for (int cycle = 0; cycle <= SHIFT_CYCLES; cycle++) begin
      @(negedge cfg_clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        if (CHAIN_ON_CFG_CLK[chain])
          check_and_drive(chain, cycle);
    end
  endtask

  // The length and inversion that the output of a failing chain fits, if
  // any, with at least 64 bits compared
  function automatic string measured(input int chain);
    bit fits;
    for (int length = 1; length <= SHIFT_CYCLES - 64; length++) begin
      for (int inverts = 0; inverts < 2; inverts++) begin
        fits = 1'b1;
        for (int cycle = length; cycle <= SHIFT_CYCLES && fits; cycle++)
          fits = observed[chain][cycle] == (pattern[chain][cycle - length] ^ inverts[0]);
        if (fits)
          return $sformatf("output fits length %0d, inverted %s", length, inverts ? "yes" : "no");
      end
    end
    return "output fits no length";
  endfunction

  // ==========================================================================
  // Sequence and verdict
  // ==========================================================================

  initial begin
    int failed;

    #(RESET_NS);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    repeat (4) @(posedge core_clk);

    fork
      shift_core();
      shift_cfg();
    join

    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (mismatches[chain] != 0 || checked[chain] == 0)
        failed++;
      $display("chain %2d  %8s  length %4d  inverted %3s  shifts %4d  bits checked %4d  mismatches %4d  %s",
               chain, CHAIN_ON_CFG_CLK[chain] ? "cfg_clk" : "core_clk", CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "yes" : "no", SHIFT_CYCLES, checked[chain], mismatches[chain],
               (mismatches[chain] == 0 && checked[chain] != 0) ? "PASS"
                 : $sformatf("FAIL, first at shift %0d, %s", first_mismatch[chain], measured(chain)));
    end

    if (failed != 0)
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAIN_COUNT);
    $display("SCAN PASS: %0d chains", CHAIN_COUNT);
    $finish;
  end

endmodule
