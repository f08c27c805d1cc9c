// ============================================================================
// txarb_reset_sync.sv : reset synchronizer, asynchronous assertion
// ============================================================================

module txarb_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  logic stage1_reg;
  logic stage2_reg;

  // Only these two flops clear asynchronously, so the reset takes effect
  // without a clock edge. Every other flop uses the synchronous output.
  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      stage1_reg <= 1'b0;
      stage2_reg <= 1'b0;
    end else begin
      stage1_reg <= 1'b1;
      stage2_reg <= stage1_reg;
    end
  end

  assign rst_n = stage2_reg;

endmodule
