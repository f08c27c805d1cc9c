// ============================================================================
// txarb_tb.sv : self-checking testbench of txarb
// ============================================================================

`timescale 1ns/1ps

module txarb_tb;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real core_period_ns = 1.25;
  real cfg_period_ns  = 4.0;

  logic core_clk  = 1'b0;
  logic cfg_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n  = 1'b0;

  logic         dma_valid      = 1'b0;
  logic         dma_ready;
  logic [511:0] dma_data       = '0;
  logic         dma_sop        = 1'b0;
  logic         dma_eop        = 1'b0;
  logic [127:0] dma_hdr        = '0;
  logic [7:0]   dma_func       = '0;
  logic [1:0]   dma_class      = '0;
  logic [6:0]   dma_last_bytes = '0;
  logic [2:0]   dma_class_room;

  logic         tx_valid;
  logic         tx_ready       = 1'b0;
  logic [511:0] tx_data;
  logic         tx_sop;
  logic         tx_eop;
  logic [4:0]   tx_dwords;

  logic         fc_valid        = 1'b0;
  logic [1:0]   fc_class        = '0;
  logic [11:0]  fc_hdr_credits  = '0;
  logic [15:0]  fc_data_credits = '0;

  logic         cfg_pkt_valid = 1'b0;
  logic         cfg_pkt_ready;
  logic [31:0]  cfg_pkt_data  = '0;
  logic         cfg_pkt_last  = 1'b0;

  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [16:0]  scan_in   = '0;
  logic [16:0]  scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.25;
    if (!$value$plusargs("cfg_period_ns=%f", cfg_period_ns))
      cfg_period_ns = 4.0;
  end

  initial begin
    #(0.2);
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(0.45);
    forever begin
      #(cfg_period_ns / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  txarb dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .dma_valid      (dma_valid),
    .dma_ready      (dma_ready),
    .dma_data       (dma_data),
    .dma_sop        (dma_sop),
    .dma_eop        (dma_eop),
    .dma_hdr        (dma_hdr),
    .dma_func       (dma_func),
    .dma_class      (dma_class),
    .dma_last_bytes (dma_last_bytes),
    .dma_class_room (dma_class_room),
    .tx_valid       (tx_valid),
    .tx_ready       (tx_ready),
    .tx_data        (tx_data),
    .tx_sop         (tx_sop),
    .tx_eop         (tx_eop),
    .tx_dwords      (tx_dwords),
    .fc_valid       (fc_valid),
    .fc_class       (fc_class),
    .fc_hdr_credits (fc_hdr_credits),
    .fc_data_credits(fc_data_credits),
    .cfg_pkt_valid  (cfg_pkt_valid),
    .cfg_pkt_ready  (cfg_pkt_ready),
    .cfg_pkt_data   (cfg_pkt_data),
    .cfg_pkt_last   (cfg_pkt_last),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  `include "txarb_tb_env.svh"
`ifdef TXARB_TB_SKEW
  `include "txarb_tb_skew.svh"
`else
  `include "txarb_tb_tests.svh"
  `include "txarb_tb_sched_faults.svh"
  `include "txarb_tb_port_faults.svh"
`endif

endmodule
