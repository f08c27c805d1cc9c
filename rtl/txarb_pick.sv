// ============================================================================
// txarb_pick.sv : weighted PF round robin and the pick register
// ============================================================================

module txarb_pick (
  input  logic              clk,
  input  logic              rst_n,

  // Egress room and PF weights
  input  logic              egress_ready,
  input  logic [31:0]       pf_weight,

  // Buffer heads
  input  logic [11:0]       eligible,
  input  logic [11:0][6:0]  head_cost,
  input  logic [11:0][127:0] head_header,
  input  logic [11:0][8:0]  head_slot,
  input  logic [11:0][8:0]  head_first_cell,
  input  logic [11:0][10:0] head_dwords,

  // Head taken in this cycle, the PFs that have used their round, and a
  // head taken in the previous cycle
  output logic [11:0]       pop,
  output logic [3:0]        pf_spent,
  output logic              picked,

  // Pick to egress
  output logic              pick_valid,
  output logic [127:0]      pick_header,
  output logic [8:0]        pick_slot,
  output logic [8:0]        pick_first_cell,
  output logic [10:0]       pick_dwords
);

  logic [1:0]              current_pf;
  logic [3:0][1:0]         last_class;
  logic signed [13:0]      round_beats [4];
  logic [3:0]              spent;

  // ==========================================================================
  // Class round robin within each PF
  // ==========================================================================

  logic [3:0]           candidate;
  logic [3:0][2:0]      class_ready;
  logic [3:0][2:0]      class_choice;
  logic [3:0][2:0][1:0] class_order;

  function automatic logic [1:0] next_class(input logic [1:0] class_code);
    return (class_code == 2'd2) ? 2'd0 : class_code + 2'd1;
  endfunction

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      class_ready[p] = eligible[3 * p +: 3];
      candidate[p]   = |class_ready[p];

      // The class after the last one picked comes first
      class_order[p][0] = next_class(last_class[p]);
      class_order[p][1] = next_class(class_order[p][0]);
      class_order[p][2] = last_class[p];
      class_choice[p] = '0;
      if (class_ready[p][class_order[p][0]]) begin
        class_choice[p][class_order[p][0]] = 1'b1;
      end else if (class_ready[p][class_order[p][1]]) begin
        class_choice[p][class_order[p][1]] = 1'b1;
      end else if (class_ready[p][class_order[p][2]]) begin
        class_choice[p][class_order[p][2]] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Round counts for every head, computed beside the pick
  // ==========================================================================

  logic [3:0][7:0]    round_weight;
  logic signed [13:0] budget [4];
  logic signed [13:0] rebased [4];
  logic signed [13:0] beats_after [12];
  logic signed [13:0] rebased_after [12];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      // A new round takes the budget of the round that ends off every PF. A
      // PF that was passed over keeps what it did not take, up to one round.
      budget[p]  = 14'({round_weight[p], 4'd0});
      rebased[p] = round_beats[p][13] ? -budget[p] : round_beats[p] - budget[p];
      for (int c = 0; c < 3; c++) begin
        beats_after[3 * p + c]   = round_beats[p] + 14'(head_cost[3 * p + c]);
        rebased_after[3 * p + c] = rebased[p] + 14'(head_cost[3 * p + c]);
      end
    end
  end

  // ==========================================================================
  // Weighted round robin over PFs
  // ==========================================================================

  logic [3:0]      fresh;
  logic [3:0][3:0] candidate_history;
  logic [3:0]      fresh_recent;
  logic            new_round;
  logic [3:0][3:0] ahead;
  logic [3:0]      pf_choice;
  logic            take;

  // A PF that is not spent and had a candidate in the last four cycles still
  // holds the round open, because one load per cycle shared by several PFs
  // refills each window only every few cycles. Until then the spent PFs take
  // what is left as an excess, which the next round carries.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      fresh_recent[p] = candidate_history[p] != '0 && !spent[p];
    end
    fresh     = candidate & ~spent;
    new_round = fresh == '0 && fresh_recent == '0;

    // The current PF first, then the others in order, the PFs that are not
    // spent ahead of the rest. The order masks come from flops.
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        ahead[p][q] = 2'(2'(q) - current_pf) < 2'(2'(p) - current_pf);
      end
      pf_choice[p] = fresh[p] ? (fresh & ahead[p]) == '0 : (candidate[p] && fresh == '0 && (candidate & ahead[p]) == '0);
    end

    take = egress_ready && candidate != '0;
    for (int p = 0; p < 4; p++) begin
      pop[3 * p +: 3] = (take && pf_choice[p]) ? class_choice[p] : 3'b000;
    end
  end

  // Count of the chosen PF, as an AND-OR of one-hot terms so that synthesis
  // does not share one adder behind the selection
  logic [3:0][13:0] round_next;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      round_next[p] = '0;
      for (int c = 0; c < 3; c++) begin
        round_next[p] |= rebased_after[3 * p + c] & {14{class_choice[p][c] && new_round}};
        round_next[p] |= beats_after[3 * p + c] & {14{class_choice[p][c] && !new_round}};
      end
    end
  end

  // The spent flags are registered from the counts, so a PF may take one
  // more TLP after reaching its budget. The excess is carried into its next
  // round, and the shares over many rounds are kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_pf <= '0;
      last_class <= '0;
      spent      <= '0;
      picked     <= 1'b0;
      candidate_history <= '0;
      round_weight <= {4{8'd1}};
      for (int p = 0; p < 4; p++) begin
        round_beats[p] <= '0;
      end
    end else begin
      picked <= take;

      // Weights in force for the round
      if (take && new_round) begin
        round_weight <= pf_weight;
      end

      for (int p = 0; p < 4; p++) begin
        spent[p] <= round_beats[p] >= budget[p] && !(take && new_round);
        candidate_history[p] <= {candidate_history[p][2:0], candidate[p]};
      end
      if (take) begin
        for (int p = 0; p < 4; p++) begin
          if (new_round && !pf_choice[p]) begin
            round_beats[p] <= rebased[p];
          end
          if (pf_choice[p]) begin
            current_pf     <= 2'(p);
            round_beats[p] <= round_next[p];
          end
          for (int c = 0; c < 3; c++) begin
            if (pop[3 * p + c]) begin
              last_class[p] <= 2'(c);
            end
          end
        end
      end
    end
  end

  // A spent PF waits for the next round only while a PF that is not spent
  // holds the round open. Otherwise its next pick starts the round, so the
  // engines do not treat it as spent. The flag comes from flops.
  assign pf_spent = spent & {4{fresh_recent != '0}};

  // ==========================================================================
  // Pick register
  // ==========================================================================

  logic [127:0] header_selected;
  logic [8:0]   slot_selected;
  logic [8:0]   first_cell_selected;
  logic [10:0]  dwords_selected;

  always_comb begin
    header_selected     = '0;
    slot_selected       = '0;
    first_cell_selected = '0;
    dwords_selected     = '0;
    for (int b = 0; b < 12; b++) begin
      header_selected     |= pop[b] ? head_header[b] : '0;
      slot_selected       |= pop[b] ? head_slot[b] : '0;
      first_cell_selected |= pop[b] ? head_first_cell[b] : '0;
      dwords_selected     |= pop[b] ? head_dwords[b] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= take;
    end
  end

  // Loaded every cycle, since pick_valid qualifies them
  always_ff @(posedge clk) begin
    pick_header     <= header_selected;
    pick_slot       <= slot_selected;
    pick_first_cell <= first_cell_selected;
    pick_dwords     <= dwords_selected;
  end

endmodule
