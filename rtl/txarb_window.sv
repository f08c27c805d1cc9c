// ============================================================================
// txarb_window.sv : class buffers of committed TLPs per PF and class
// ============================================================================

module txarb_window
  import txarb_pkg::*;
#(
  parameter int WINDOW_DEPTH = 2,
  localparam int ENTRIES = WINDOW_DEPTH + 1,
  localparam int INDEX_BITS = $clog2(ENTRIES),
  localparam int COUNT_BITS = $clog2(ENTRIES + 1)
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      test_enable,

  // Commit from the engines
  input  logic                                      write_valid,
  input  logic [1:0]                                write_pf,
  input  logic [1:0]                                write_class,
  input  logic [127:0]                              write_header,
  input  logic [8:0]                                write_slot,
  input  logic [8:0]                                write_first_cell,
  input  logic [10:0]                               write_dwords,
  input  logic [6:0]                                write_cost,
  input  logic [8:0]                                write_credits,
  input  logic [5:0]                                write_member,
  input  logic [12:0]                               write_arrival,
  input  logic                                      write_aged,

  // Pick of one head
  input  logic [11:0]                               pop,

  // Buffer state
  output logic [11:0][COUNT_BITS-1:0]               count,
  output logic [11:0][2:0]                          recent_picks,

  // Heads
  output logic [11:0]                               head_valid,
  output logic [11:0][6:0]                          head_cost,
  output logic [11:0][8:0]                          head_credits,
  output logic [11:0][127:0]                        head_header,
  output logic [11:0][8:0]                          head_slot,
  output logic [11:0][8:0]                          head_first_cell,
  output logic [11:0][10:0]                         head_dwords,

  // Posted entries for the order check
  output logic [3:0][ENTRIES-1:0]                   posted_valid,
  output logic [3:0][ENTRIES-1:0][5:0]              posted_member,
  output logic [3:0][ENTRIES-1:0][12:0]             posted_arrival,
  output logic [3:0][ENTRIES-1:0]                   posted_aged,
  input  logic [3:0][ENTRIES-1:0]                   posted_aging
);

  // Next index of a ring
  function automatic logic [INDEX_BITS-1:0] advance(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(ENTRIES - 1)) ? '0 : index + 1'b1;
  endfunction

  for (genvar b = 0; b < 12; b++) begin : g_buffer

    localparam logic [1:0] PF    = 2'(b / 3);
    localparam logic [1:0] CLASS = 2'(b % 3);

    logic                  write;
    logic [INDEX_BITS-1:0] head_index;
    logic [INDEX_BITS-1:0] tail_index;
    logic [INDEX_BITS-1:0] second_index;
    logic [COUNT_BITS-1:0] fill;

    logic [ENTRIES-1:0][127:0] header;
    logic [ENTRIES-1:0][8:0]   slot;
    logic [ENTRIES-1:0][8:0]   first_cell;
    logic [ENTRIES-1:0][10:0]  dwords;
    logic [ENTRIES-1:0]        entry_clk;

    assign write        = write_valid && write_pf == PF && write_class == CLASS;
    assign second_index = advance(head_index);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_index <= '0;
        tail_index <= '0;
        fill       <= '0;
      end else begin
        if (pop[b]) begin
          head_index <= second_index;
        end
        if (write) begin
          tail_index <= advance(tail_index);
        end
        fill <= fill + COUNT_BITS'(write) - COUNT_BITS'(pop[b]);
      end
    end

    // Entry storage, each entry on its own gated clock
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic [127:0] entry_header;
      logic [8:0]   entry_slot;
      logic [8:0]   entry_first_cell;
      logic [10:0]  entry_dwords;

      txarb_clock_gate u_gate (
        .clk         (clk),
        .enable      (write && tail_index == INDEX_BITS'(e)),
        .test_enable (test_enable),
        .gated_clk   (entry_clk[e])
      );

      always_ff @(posedge entry_clk[e]) begin
        entry_header     <= write_header;
        entry_slot       <= write_slot;
        entry_first_cell <= write_first_cell;
        entry_dwords     <= write_dwords;
      end

      assign header[e]     = entry_header;
      assign slot[e]       = entry_slot;
      assign first_cell[e] = entry_first_cell;
      assign dwords[e]     = entry_dwords;
    end

    // Cost and credits of the head in flops for the pick loop. The second
    // entry's values are computed from flops beside the pick.
    logic       head_valid_q;
    logic [6:0] head_cost_q;
    logic [8:0] head_credits_q;
    logic [6:0] second_cost;
    logic [8:0] second_credits;

    assign second_cost    = cost_beats(dwords[second_index]);
    assign second_credits = data_credits(dwords[second_index]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid_q <= 1'b0;
      end else if (pop[b]) begin
        head_valid_q <= fill > COUNT_BITS'(1) || write;
      end else if (write) begin
        head_valid_q <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (pop[b] && fill > COUNT_BITS'(1)) begin
        head_cost_q    <= second_cost;
        head_credits_q <= second_credits;
      end else if (write && (pop[b] || fill == '0)) begin
        head_cost_q    <= write_cost;
        head_credits_q <= write_credits;
      end
    end

    // Picks of the last four cycles, which the engines use to load ahead
    logic [3:0] pick_history;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pick_history <= '0;
      end else begin
        pick_history <= {pick_history[2:0], pop[b]};
      end
    end

    assign recent_picks[b] = 3'(pick_history[0]) + 3'(pick_history[1]) + 3'(pick_history[2]) + 3'(pick_history[3]);
    assign count[b]           = fill;
    assign head_valid[b]      = head_valid_q;
    assign head_cost[b]       = head_cost_q;
    assign head_credits[b]    = head_credits_q;
    assign head_header[b]     = header[head_index];
    assign head_slot[b]       = slot[head_index];
    assign head_first_cell[b] = first_cell[head_index];
    assign head_dwords[b]     = dwords[head_index];

    // Member and arrival number are kept only where the order check reads them
    if (CLASS == CLASS_P) begin : g_posted

      logic [ENTRIES-1:0][5:0]  member;
      logic [ENTRIES-1:0][12:0] arrival;
      logic [ENTRIES-1:0]       aged;

      for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        logic [5:0]  entry_member;
        logic [12:0] entry_arrival;
        logic        entry_aged;

        always_ff @(posedge entry_clk[e]) begin
          entry_member  <= write_member;
          entry_arrival <= write_arrival;
        end

        // The aged mark stays set while the entry waits, on the free clock
        // because the number ages without a write
        always_ff @(posedge clk) begin
          if (write && tail_index == INDEX_BITS'(e)) begin
            entry_aged <= write_aged;
          end else begin
            entry_aged <= entry_aged || posted_aging[PF][e];
          end
        end

        assign member[e]  = entry_member;
        assign arrival[e] = entry_arrival;
        assign aged[e]    = entry_aged;
      end

      always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
          logic [INDEX_BITS:0] offset;
          offset = (e >= head_index) ? (INDEX_BITS+1)'(e - head_index) : (INDEX_BITS+1)'(e + ENTRIES - head_index);
          posted_valid[PF][e] = offset < (INDEX_BITS+1)'(fill);
        end
      end

      assign posted_member[PF]  = member;
      assign posted_arrival[PF] = arrival;
      assign posted_aged[PF]    = aged;

    end

  end

endmodule
