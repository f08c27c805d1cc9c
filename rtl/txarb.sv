// ============================================================================
// txarb.sv : PCIe transmit arbiter, top level
// ============================================================================

module txarb #(
  parameter int WINDOW_DEPTH = 2
) (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // DMA ingress
  input  logic         dma_valid,
  output logic         dma_ready,
  input  logic [511:0] dma_data,
  input  logic         dma_sop,
  input  logic         dma_eop,
  input  logic [127:0] dma_hdr,
  input  logic [7:0]   dma_func,
  input  logic [1:0]   dma_class,
  input  logic [6:0]   dma_last_bytes,
  output logic [2:0]   dma_class_room,

  // Egress stream
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [511:0] tx_data,
  output logic         tx_sop,
  output logic         tx_eop,
  output logic [4:0]   tx_dwords,

  // Credit updates
  input  logic         fc_valid,
  input  logic [1:0]   fc_class,
  input  logic [11:0]  fc_hdr_credits,
  input  logic [15:0]  fc_data_credits,

  // Configuration stream
  input  logic         cfg_pkt_valid,
  output logic         cfg_pkt_ready,
  input  logic [31:0]  cfg_pkt_data,
  input  logic         cfg_pkt_last,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

endmodule
