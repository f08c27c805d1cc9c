// ============================================================================
// txarb_sram_sp.sv : single-port SRAM macro selected by word width
// ============================================================================

module txarb_sram_sp #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 256
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] address,
  input  logic [WIDTH-1:0]         write_data,
  output logic [WIDTH-1:0]         read_data
);

  // Macro by word width
  if (WIDTH == 128) begin : g_256x128
    fakeram_256x128 u_macro (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write_enable),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else if (WIDTH == 34) begin : g_256x34
    fakeram7_256x34 u_macro (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write_enable),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else if (WIDTH == 32) begin : g_256x32
    fakeram7_256x32 u_macro (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write_enable),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end

endmodule
