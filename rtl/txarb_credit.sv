// ============================================================================
// txarb_credit.sv : credit limits, available credits and eligibility
// ============================================================================

module txarb_credit
  import txarb_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Credit updates from the controller
  input  logic             fc_valid,
  input  logic [1:0]       fc_class,
  input  logic [11:0]      fc_hdr_credits,
  input  logic [15:0]      fc_data_credits,

  // Credit modes by bit: P hdr, P data, NP hdr, NP data, CPL hdr, CPL data
  input  logic [5:0]       credit_infinite,

  // Buffer heads and the pick of this cycle
  input  logic [11:0]      head_valid,
  input  logic [11:0][8:0] head_credits,
  input  logic [11:0]      pop,
  output logic [11:0]      eligible
);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic        update_valid;
  logic [1:0]  update_class;
  logic [11:0] update_hdr;
  logic [15:0] update_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= fc_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_class <= fc_class;
    update_hdr   <= fc_hdr_credits;
    update_data  <= fc_data_credits;
  end

  // ==========================================================================
  // Per class
  // ==========================================================================

  for (genvar c = 0; c < 3; c++) begin : g_class

    // Available is the limit less the consumed count, modulo 2^N
    logic        seen;
    logic [11:0] consumed_hdr;
    logic [15:0] consumed_data;
    logic [11:0] available_hdr;
    logic [15:0] available_data;

    logic        update;
    logic        infinite_hdr;
    logic        infinite_data;
    logic        picked;
    logic        debit_hdr;
    logic        debit_data;

    assign update        = update_valid && update_class == 2'(c);
    assign infinite_hdr  = credit_infinite[2 * c];
    assign infinite_data = credit_infinite[2 * c + 1];
    assign picked        = pop[c] || pop[3 + c] || pop[6 + c] || pop[9 + c];
    assign debit_hdr     = picked && !infinite_hdr;
    assign debit_data    = picked && !infinite_data;

    // The check (available - need) mod 2^N <= 2^(N-1) as ranges of the
    // available count, so no subtraction is in the pick loop. A need is at
    // most 256 data credits or 1 header credit.
    logic       hdr_ok;
    logic       data_low;
    logic       data_mid;
    logic       data_edge;
    logic [3:0] data_ok;

    assign hdr_ok    = (available_hdr != '0 && !available_hdr[11]) || available_hdr == 12'h800 || available_hdr == 12'h801;
    assign data_low  = available_data[15:9] == 7'd0;
    assign data_mid  = available_data[15:9] != 7'd0 && !available_data[15];
    assign data_edge = available_data[15:9] == 7'b1000000;

    for (genvar p = 0; p < 4; p++) begin : g_head
      assign data_ok[p] = (data_low && !less_12({3'd0, available_data[8:0]}, {3'd0, head_credits[3 * p + c]})) || data_mid || (data_edge && !less_12({3'd0, head_credits[3 * p + c]}, {3'd0, available_data[8:0]}));
      assign eligible[3 * p + c] = head_valid[3 * p + c] && seen && (infinite_hdr || hdr_ok) && (infinite_data || data_ok[p]);
    end

    // The consumed counts take a pick one cycle later, from flops. Until then
    // the pending need is subtracted wherever a count is formed from them.
    logic        pending_hdr;
    logic [8:0]  pending_data;
    logic [11:0] raised_hdr;
    logic [11:0] raised_hdr_debited;
    logic [11:0] hdr_debited;
    logic [15:0] raised_data;
    logic [3:0][15:0] raised_data_after;
    logic [3:0][15:0] data_after;

    assign raised_hdr         = update_hdr - consumed_hdr - 12'(pending_hdr);
    assign raised_hdr_debited = update_hdr + ~consumed_hdr - 12'(pending_hdr);
    assign hdr_debited        = available_hdr - 12'd1;
    assign raised_data        = update_data - consumed_data - 16'(pending_data);

    for (genvar p = 0; p < 4; p++) begin : g_candidate
      assign data_after[p]        = available_data - 16'(head_credits[3 * p + c]);
      assign raised_data_after[p] = update_data + ~consumed_data + ~16'(pending_data) + ~16'(head_credits[3 * p + c]) + 16'd3;
    end

    // The pick only selects among the candidates. The selection is an AND-OR
    // of one-hot terms, so that synthesis does not share one adder behind it.
    logic [15:0] data_debited;
    logic [15:0] raised_data_debited;
    logic [8:0]  need_debited;

    always_comb begin
      data_debited        = '0;
      raised_data_debited = '0;
      need_debited        = '0;
      for (int p = 0; p < 4; p++) begin
        data_debited        |= data_after[p] & {16{pop[3 * p + c]}};
        raised_data_debited |= raised_data_after[p] & {16{pop[3 * p + c]}};
        need_debited        |= head_credits[3 * p + c] & {9{pop[3 * p + c]}};
      end
    end

    // A pick in the cycle of an update is checked against the old limit and
    // consumes from the new one, so neither is lost
    logic [11:0] available_hdr_next;
    logic [15:0] available_data_next;

    always_comb begin
      available_hdr_next  = (raised_hdr & {12{update && !debit_hdr}})
                          | (raised_hdr_debited & {12{update && debit_hdr}})
                          | (hdr_debited & {12{!update && debit_hdr}})
                          | (available_hdr & {12{!update && !debit_hdr}});
      available_data_next = (raised_data & {16{update && !debit_data}})
                          | (raised_data_debited & {16{update && debit_data}})
                          | (data_debited & {16{!update && debit_data}})
                          | (available_data & {16{!update && !debit_data}});
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        seen           <= 1'b0;
        consumed_hdr   <= '0;
        consumed_data  <= '0;
        pending_hdr    <= 1'b0;
        pending_data   <= '0;
        available_hdr  <= '0;
        available_data <= '0;
      end else begin
        if (update) begin
          seen <= 1'b1;
        end
        available_hdr  <= available_hdr_next;
        available_data <= available_data_next;
        consumed_hdr   <= consumed_hdr + 12'(pending_hdr);
        consumed_data  <= consumed_data + 16'(pending_data);
        pending_hdr    <= debit_hdr;
        pending_data   <= debit_data ? need_debited : '0;
      end
    end

  end

endmodule
