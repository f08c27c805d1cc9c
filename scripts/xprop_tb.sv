// ============================================================================
// xprop_tb.sv : four-state check of the control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  // Functional clocks. Both resets are held for the minimum length of two
  // cfg_clk periods, and released together.
  localparam real CORE_PERIOD_NS = 1.25;
  localparam real CFG_PERIOD_NS  = 4.0;
  localparam real CORE_PHASE_NS  = 0.31;
  localparam real CFG_PHASE_NS   = 1.13;
  localparam real POWER_UP_NS    = 5.0;
  localparam real RESET_NS       = 2 * CFG_PERIOD_NS;

  // Cycles after the release
  localparam int CHECK_CYCLES     = 600;
  localparam int READY_CYCLES     = 300;
  localparam int CFG_READY_CYCLES = 120;

  // ==========================================================================
  // Ports
  // ==========================================================================

  reg           core_clk   = 1'b0;
  reg           cfg_clk    = 1'b0;
  reg           core_rst_n = 1'b1;
  reg           cfg_rst_n  = 1'b1;

  wire          dma_ready;
  wire [2:0]    dma_class_room;
  wire          tx_valid;
  wire [511:0]  tx_data;
  wire          tx_sop;
  wire          tx_eop;
  wire [4:0]    tx_dwords;
  wire          cfg_pkt_ready;
  wire [16:0]   scan_out;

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
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (17'd0),
    .scan_out        (scan_out)
  );

  initial begin
    #(CORE_PHASE_NS);
    forever #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  end

  initial begin
    #(CFG_PHASE_NS);
    forever #(CFG_PERIOD_NS / 2) cfg_clk = ~cfg_clk;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  localparam int CONTROLS = 7;

  wire [CONTROLS-1:0] control = {tx_eop, tx_sop, tx_valid, dma_class_room, dma_ready};

  function automatic [8*20-1:0] control_name(input integer index);
    case (index)
      0:       control_name = "dma_ready";
      1:       control_name = "dma_class_room[0]";
      2:       control_name = "dma_class_room[1]";
      3:       control_name = "dma_class_room[2]";
      4:       control_name = "tx_valid";
      5:       control_name = "tx_sop";
      default: control_name = "tx_eop";
    endcase
  endfunction

  integer unknown [0:CONTROLS-1];
  integer first_unknown [0:CONTROLS-1];
  integer cfg_ready_unknown = 0;
  integer cfg_ready_first   = -1;
  integer dwords_unknown    = 0;
  integer errors            = 0;
  integer ready_cycle       = -1;
  integer cfg_ready_cycle   = -1;
  integer tx_valid_high     = 0;
  reg     in_reset          = 1'b0;
  reg     checking          = 1'b0;
  integer core_cycle        = 0;
  integer cfg_cycle         = 0;
  integer index;

  initial begin
    for (index = 0; index < CONTROLS; index = index + 1) begin
      unknown[index]       = 0;
      first_unknown[index] = -1;
    end
  end

  // Core outputs, read in the middle of every core_clk cycle
  always @(negedge core_clk) begin
    if (in_reset && (dma_ready !== 1'b0 || tx_valid !== 1'b0 || dma_class_room !== 3'b000)) begin
      $display("reset: dma_ready %b, tx_valid %b, dma_class_room %b while core_rst_n is low",
               dma_ready, tx_valid, dma_class_room);
      errors = errors + 1;
    end

    if (checking && core_cycle < CHECK_CYCLES) begin
      core_cycle = core_cycle + 1;
      for (index = 0; index < CONTROLS; index = index + 1) begin
        if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
          if (unknown[index] == 0)
            first_unknown[index] = core_cycle;
          unknown[index] = unknown[index] + 1;
        end
      end
      if (^tx_dwords === 1'bx)
        dwords_unknown = dwords_unknown + 1;
      if (dma_ready === 1'b1 && ready_cycle < 0)
        ready_cycle = core_cycle;
      if (tx_valid === 1'b1)
        tx_valid_high = tx_valid_high + 1;
    end
  end

  // Configuration output, read in the middle of every cfg_clk cycle
  always @(negedge cfg_clk) begin
    if (in_reset && cfg_pkt_ready !== 1'b0) begin
      $display("reset: cfg_pkt_ready %b while a reset is low", cfg_pkt_ready);
      errors = errors + 1;
    end

    if (checking && core_cycle < CHECK_CYCLES) begin
      cfg_cycle = cfg_cycle + 1;
      if (cfg_pkt_ready !== 1'b0 && cfg_pkt_ready !== 1'b1) begin
        if (cfg_ready_unknown == 0)
          cfg_ready_first = cfg_cycle;
        cfg_ready_unknown = cfg_ready_unknown + 1;
      end
      if (cfg_pkt_ready === 1'b1 && cfg_ready_cycle < 0)
        cfg_ready_cycle = cfg_cycle;
    end
  end

  // ==========================================================================
  // Sequence and verdict
  // ==========================================================================

  // The flops power up unknown with both resets high, so the assertion
  // itself has to clear the reset synchronizers.
  initial begin
    #(POWER_UP_NS);
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    #0.01;
    in_reset = 1'b1;
    #(RESET_NS - 0.01);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    in_reset   = 1'b0;
    checking   = 1'b1;

    wait (core_cycle == CHECK_CYCLES);
    @(posedge core_clk);

    for (index = 0; index < CONTROLS; index = index + 1) begin
      if (unknown[index] != 0) begin
        $display("%-18s unknown in %4d of %4d core cycles, first in cycle %0d  FAIL",
                 control_name(index), unknown[index], CHECK_CYCLES, first_unknown[index]);
        errors = errors + 1;
      end else begin
        $display("%-18s known in all %4d core cycles  PASS", control_name(index), CHECK_CYCLES);
      end
    end

    if (cfg_ready_unknown != 0) begin
      $display("%-18s unknown in %4d of %4d cfg_clk cycles, first in cycle %0d  FAIL",
               "cfg_pkt_ready", cfg_ready_unknown, cfg_cycle, cfg_ready_first);
      errors = errors + 1;
    end else begin
      $display("%-18s known in all %4d cfg_clk cycles  PASS", "cfg_pkt_ready", cfg_cycle);
    end

    if (ready_cycle < 0 || ready_cycle > READY_CYCLES) begin
      $display("dma_ready rose in core cycle %0d, limit %0d  FAIL", ready_cycle, READY_CYCLES);
      errors = errors + 1;
    end else begin
      $display("dma_ready rose in core cycle %0d, limit %0d  PASS", ready_cycle, READY_CYCLES);
    end

    if (cfg_ready_cycle < 0 || cfg_ready_cycle > CFG_READY_CYCLES) begin
      $display("cfg_pkt_ready rose in cfg_clk cycle %0d, limit %0d  FAIL", cfg_ready_cycle, CFG_READY_CYCLES);
      errors = errors + 1;
    end else begin
      $display("cfg_pkt_ready rose in cfg_clk cycle %0d, limit %0d  PASS", cfg_ready_cycle, CFG_READY_CYCLES);
    end

    if (tx_valid_high != 0) begin
      $display("tx_valid high in %0d cycles with no TLP queued  FAIL", tx_valid_high);
      errors = errors + 1;
    end

    // tx_dwords qualifies a beat and is listed for information only
    $display("tx_dwords unknown in %0d of %0d core cycles (not judged)", dwords_unknown, CHECK_CYCLES);

    if (errors != 0)
      $fatal(1, "XPROP FAIL: %0d errors", errors);
    $display("XPROP PASS");
    $finish;
  end

endmodule
