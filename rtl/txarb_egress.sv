// ============================================================================
// txarb_egress.sv : link walk, payload read, packing and tx stream
// ============================================================================

module txarb_egress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             out_rst_n,
  input  logic             test_enable,

  // Picks
  input  logic             pick_valid,
  input  logic [127:0]     pick_header,
  input  logic [8:0]       pick_slot,
  input  logic [8:0]       pick_first_cell,
  input  logic [10:0]      pick_dwords,
  output logic             egress_ready,

  // Egress stream
  output logic             tx_valid,
  input  logic             tx_ready,
  output logic [511:0]     tx_data,
  output logic             tx_sop,
  output logic             tx_eop,
  output logic [4:0]       tx_dwords,

  // Free lists
  output logic             slot_free_valid,
  output logic [8:0]       slot_free,
  output logic             cell_free_valid,
  output logic [8:0]       cell_free,
  output logic             tlp_done_valid,
  output logic [6:0]       tlp_done_cells,
  input  logic [1:0]       spill_hold,
  output logic             link_read_valid,
  output logic [8:0]       link_read_cell,
  input  logic [26:0]      link_read_data,

  // Payload port shared with ingress
  output logic             egress_read_valid,
  output logic             egress_read_bank,
  input  logic             cell_write_valid,
  input  logic [8:0]       cell_write_cell,
  input  logic [511:0]     cell_write_data
);

  // ==========================================================================
  // Descriptor queue
  // ==========================================================================

  // Open TLPs are picked and not yet issued in full by E0. A pick arrives
  // the cycle after egress_ready, so a limit of two keeps E0 busy with
  // one-beat TLPs. Counted over three cycles, the open TLPs and the last
  // beats in E1 and E2 then never need more than four entries.
  localparam int OPEN_LIMIT  = 2;
  localparam int QUEUE_DEPTH = 4;

  logic [QUEUE_DEPTH-1:0][127:0] queue_header;
  logic [QUEUE_DEPTH-1:0][8:0]   queue_first;
  logic [QUEUE_DEPTH-1:0][6:0]   queue_cells;
  logic [QUEUE_DEPTH-1:0][4:0]   queue_tail;
  logic [QUEUE_DEPTH-1:0]        queue_empty;
  logic [QUEUE_DEPTH-1:0]        queue_multi;
  logic [QUEUE_DEPTH-1:0]        queue_extra;

  function automatic logic [2:0] next_index(input logic [2:0] index);
    return (index == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  logic [2:0] queue_write;
  logic [2:0] queue_walk;
  logic [2:0] queue_read;
  logic [2:0] open_count;
  logic [2:0] walk_pending;
  logic [2:0] read_pending;
  logic       tlp_issued;

  logic [6:0] pick_cells;
  logic [6:0] pick_last_beat;
  logic       pick_empty;
  logic       pick_multi;
  logic       pick_extra;
  logic [4:0] pick_tail;

  // Cells, beats and last-beat dwords of a pick. A TLP has an extra beat
  // after its last cell when the header pushes that cell's payload over.
  assign pick_cells     = 7'((pick_dwords + 11'd15) >> 4);
  assign pick_last_beat = 7'((pick_dwords + 11'd3) >> 4);
  assign pick_empty     = pick_dwords == 11'd0;
  assign pick_multi     = pick_dwords > 11'd16;
  assign pick_extra     = pick_last_beat == pick_cells;
  assign pick_tail      = (pick_dwords[1:0] == 2'd0 && pick_dwords[3:2] == 2'd3) ? 5'd16 :
                          {1'b0, pick_dwords[3:0] + 4'd4};

  assign slot_free_valid = pick_valid;
  assign slot_free       = pick_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write  <= '0;
      open_count   <= '0;
      egress_ready <= 1'b0;
    end else begin
      if (pick_valid)
        queue_write <= next_index(queue_write);
      if (tlp_issued) begin
        open_count   <= open_count + 3'(pick_valid) - 3'd1;
        egress_ready <= open_count + 3'(pick_valid) <= 3'(OPEN_LIMIT + 1);
      end else begin
        open_count   <= open_count + 3'(pick_valid);
        egress_ready <= open_count + 3'(pick_valid) <= 3'(OPEN_LIMIT);
      end
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic         entry_load;
    logic         entry_clk;
    logic [127:0] header;
    logic [8:0]   first;
    logic [6:0]   cells;
    logic [4:0]   tail;
    logic         empty;
    logic         multi;
    logic         extra;

    assign entry_load = pick_valid & (queue_write == 3'(e));

    txarb_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      header <= pick_header;
      first  <= pick_first_cell;
      cells  <= pick_cells;
      tail   <= pick_tail;
      empty  <= pick_empty;
      multi  <= pick_multi;
      extra  <= pick_extra;
    end

    assign queue_header[e] = header;
    assign queue_first[e]  = first;
    assign queue_cells[e]  = cells;
    assign queue_tail[e]   = tail;
    assign queue_empty[e]  = empty;
    assign queue_multi[e]  = multi;
    assign queue_extra[e]  = extra;
  end

  // ==========================================================================
  // Link walk
  // ==========================================================================

  localparam int CELL_DEPTH = 8;

  logic [CELL_DEPTH-1:0][8:0] cell_queue;
  logic [CELL_DEPTH-1:0]      cell_queue_last;
  logic [2:0]  cell_read;
  logic [2:0]  cell_write;
  logic [3:0]  cell_count;
  logic        cell_pop;

  logic        walk_inflight;
  logic [6:0]  walk_left;
  logic [8:0]  walk_link;

  logic        job_held;
  logic [8:0]  job_held_first;
  logic [6:0]  job_held_cells;
  logic        job_held_empty;
  logic        job_held_multi;

  logic        job_valid;
  logic [8:0]  job_first;
  logic [6:0]  job_cells;
  logic        job_empty;
  logic        job_multi;
  logic        take_job;
  logic [1:0]  push_count;
  logic [2:0][8:0] push_cells;
  logic [6:0]  left_after;
  logic [2:0][8:0] link_fields;

  // The oldest pick that the walk has not taken is held in flops, and the
  // walk takes a pick straight from the scheduler when none is held
  assign job_held  = walk_pending != 3'd0;
  assign job_valid = job_held | pick_valid;
  assign job_first = job_held ? job_held_first : pick_first_cell;
  assign job_cells = job_held ? job_held_cells : pick_cells;
  assign job_empty = job_held ? job_held_empty : pick_empty;
  assign job_multi = job_held ? job_held_multi : pick_multi;

  always_ff @(posedge clk) begin
    if (take_job && walk_pending >= 3'd2) begin
      job_held_first <= queue_first[next_index(queue_walk)];
      job_held_cells <= queue_cells[next_index(queue_walk)];
      job_held_empty <= queue_empty[next_index(queue_walk)];
      job_held_multi <= queue_multi[next_index(queue_walk)];
    end else if (take_job || !job_held) begin
      job_held_first <= pick_first_cell;
      job_held_cells <= pick_cells;
      job_held_empty <= pick_empty;
      job_held_multi <= pick_multi;
    end
  end

  // A link word holds the next three cells of its TLP
  assign link_fields = link_read_data;

  // A TLP's first cell is pushed when the walk takes it, and the cells after
  // it are pushed up to three at a time as link words arrive. A read is
  // issued only with room for its three cells, counting no pop.
  always_comb begin
    take_job   = 1'b0;
    push_count = 2'd0;
    push_cells = link_fields;
    left_after = walk_left;
    if (walk_inflight) begin
      push_count = (walk_left >= 7'd3) ? 2'd3 : walk_left[1:0];
      left_after = walk_left - 7'(push_count);
    end else if (walk_left == 7'd0 && job_valid) begin
      if (job_empty) begin
        take_job = 1'b1;
      end else if (cell_count <= (job_multi ? 4'(CELL_DEPTH - 4) : 4'(CELL_DEPTH - 1))) begin
        take_job      = 1'b1;
        push_count    = 2'd1;
        push_cells[0] = job_first;
        left_after    = job_cells - 7'd1;
      end
    end
  end

  assign link_read_valid = (take_job & job_multi) |
                           (!walk_inflight & (walk_left != 7'd0) & (cell_count <= 4'(CELL_DEPTH - 3)));
  assign link_read_cell  = take_job ? job_first : walk_link;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_walk    <= '0;
      walk_pending  <= '0;
      walk_inflight <= 1'b0;
      walk_left     <= '0;
      cell_read     <= '0;
      cell_write    <= '0;
      cell_count    <= '0;
    end else begin
      if (take_job)
        queue_walk <= next_index(queue_walk);
      walk_pending  <= walk_pending + 3'(pick_valid) - 3'(take_job);
      walk_inflight <= link_read_valid;
      walk_left     <= left_after;
      cell_read     <= cell_read + 3'(cell_pop);
      cell_write    <= cell_write + 3'(push_count);
      cell_count    <= cell_count + 4'(push_count) - 4'(cell_pop);
    end
  end

  // Each cell carries a flag that marks the last cell of its TLP
  always_ff @(posedge clk) begin
    if (walk_inflight)
      walk_link <= link_fields[2];
    for (int i = 0; i < 3; i++) begin
      if (2'(i) < push_count) begin
        cell_queue[cell_write + 3'(i)]      <= push_cells[i];
        cell_queue_last[cell_write + 3'(i)] <= (left_after == 7'd0) && (2'(i) == push_count - 2'd1);
      end
    end
  end

  // ==========================================================================
  // Beat issue (E0)
  // ==========================================================================

  logic [2:0] entry;
  logic       first_beat;
  logic       cells_done;
  logic       descriptor_valid;
  logic       needs_cell;
  logic       last_beat;
  logic [8:0] next_cell;
  logic       next_last;
  logic       cell_ok;
  logic       room_ok;
  logic       issue;
  logic [1:0] skid_count;

  logic       e1_valid;
  logic       e1_sop;
  logic       e1_eop;
  logic       e1_read;
  logic [4:0] e1_dwords;
  logic [8:0] e1_cell;
  logic [2:0] e1_entry;

  logic       e2_valid;
  logic       e2_sop;
  logic       e2_eop;
  logic       e2_read;
  logic [4:0] e2_dwords;
  logic       e2_bank;
  logic [2:0] e2_entry;

  // A beat reads a cell until the cell flagged last has been read. The last
  // beat is the one that reads that cell, or the beat after it when the TLP
  // has an extra beat.
  assign entry            = queue_read;
  assign descriptor_valid = read_pending != 3'd0;
  assign needs_cell       = !queue_empty[entry] & !cells_done;
  assign next_cell        = cell_queue[cell_read];
  assign next_last        = cell_queue_last[cell_read];
  assign last_beat        = !needs_cell | (next_last & !queue_extra[entry]);
  assign cell_ok          = !needs_cell | ((cell_count != 4'd0) & !spill_hold[next_cell[8]]);

  // Room in the output register and skid buffer for every beat in flight
  assign room_ok    = (3'(tx_valid) + 3'(skid_count) + 3'(e1_valid) + 3'(e2_valid)) <= 3'd3;
  assign issue      = descriptor_valid & cell_ok & room_ok;
  assign cell_pop   = issue & needs_cell;
  assign tlp_issued = issue & last_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read   <= '0;
      read_pending <= '0;
      first_beat   <= 1'b1;
      cells_done   <= 1'b0;
      e1_valid     <= 1'b0;
      e2_valid     <= 1'b0;
    end else begin
      e1_valid     <= issue;
      e2_valid     <= e1_valid;
      read_pending <= read_pending + 3'(take_job) - 3'(tlp_issued);
      if (issue) begin
        first_beat <= last_beat;
        cells_done <= !last_beat & (cells_done | next_last);
        if (last_beat)
          queue_read <= next_index(queue_read);
      end
    end
  end

  // The frame flags and the beat length reach tx_sop, tx_eop and tx_dwords
  // while tx_valid is low, so they are reset to keep those outputs known from
  // reset on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_sop    <= 1'b0;
      e1_eop    <= 1'b0;
      e1_dwords <= '0;
    end else if (issue) begin
      e1_sop    <= first_beat;
      e1_eop    <= last_beat;
      e1_dwords <= last_beat ? queue_tail[entry] : 5'd16;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      e1_read   <= needs_cell;
      e1_cell   <= next_cell;
      e1_entry  <= entry;
    end
    e2_sop    <= e1_sop;
    e2_eop    <= e1_eop;
    e2_read   <= e1_read;
    e2_dwords <= e1_dwords;
    e2_bank   <= e1_cell[8];
    e2_entry  <= e1_entry;
  end

  // ==========================================================================
  // Payload read (E1)
  // ==========================================================================

  logic              read_now;
  logic [1:0][511:0] payload_data;

  assign read_now          = e1_valid & e1_read;
  assign egress_read_valid = read_now;
  assign egress_read_bank  = e1_cell[8];
  assign cell_free_valid   = read_now;
  assign cell_free         = e1_cell;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       read_here;
    logic       write_here;
    logic [7:0] address;

    assign read_here  = read_now & (e1_cell[8] == 1'(b));
    assign write_here = cell_write_valid & (cell_write_cell[8] == 1'(b));
    assign address    = read_here ? e1_cell[7:0] : cell_write_cell[7:0];

    for (genvar l = 0; l < 4; l++) begin : g_lane
      txarb_sram_sp #(.WIDTH(128)) u_payload (
        .clk          (clk),
        .enable       (read_here | write_here),
        .write_enable (write_here),
        .address      (address),
        .write_data   (cell_write_data[128*l +: 128]),
        .read_data    (payload_data[b][128*l +: 128])
      );
    end
  end

  // ==========================================================================
  // Packing (E2)
  // ==========================================================================

  logic [511:0] cell_data;
  logic [127:0] carry;
  logic [511:0] packed_beat;
  logic         carry_clk;

  // Bank select registered at the west end, lane data unregistered
  assign cell_data   = payload_data[e2_bank];
  assign packed_beat = {cell_data[383:0], e2_sop ? queue_header[e2_entry] : carry};

  txarb_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (e2_valid & e2_read),
    .test_enable (test_enable),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry <= cell_data[511:384];
  end

  // ==========================================================================
  // Output register and skid buffer
  // ==========================================================================

  // The tx_ outputs come straight from the output register. A beat goes
  // into it from E2, or from the skid buffer when tx_ready was low, so only
  // these flops and their clock gates wait for tx_ready.
  localparam int SKID_DEPTH = 3;

  logic [SKID_DEPTH-1:0][511:0] skid_data;
  logic [SKID_DEPTH-1:0]        skid_sop;
  logic [SKID_DEPTH-1:0]        skid_eop;
  logic [SKID_DEPTH-1:0][4:0]   skid_dwords;
  logic [SKID_DEPTH-1:0][6:0]   skid_cells;
  logic [1:0]                   skid_read;
  logic [1:0]                   skid_write;
  logic [6:0]                   tx_cells;
  logic [6:0]                   e2_cells;
  // Output-stage boundary kept through synthesis: see the output register
  (* keep *) logic              head_free;
  (* keep *) logic [511:0]      next_data;
  (* keep *) logic              next_sop;
  (* keep *) logic              next_eop;
  (* keep *) logic [4:0]        next_dwords;
  (* keep *) logic [6:0]        next_cells;
  logic                         from_skid;
  logic                         from_e2;
  logic                         skid_push;
  logic                         out_enable;
  logic                         out_clk;

  function automatic logic [1:0] next_skid(input logic [1:0] index);
    return (index == 2'(SKID_DEPTH - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  assign e2_cells  = queue_cells[e2_entry];
  assign head_free = !tx_valid | tx_ready;
  assign from_skid = head_free & (skid_count != 2'd0);
  assign from_e2   = head_free & (skid_count == 2'd0) & e2_valid;
  assign skid_push = e2_valid & !from_e2;

  // tx_ready arrives late in the cycle, so it selects the hold path of the
  // output register instead of reaching the clock gate, whose enable has to
  // settle ahead of the earlier gate clock. The gate opens whenever a beat is
  // shown or waiting, and in reset, so the output flags load their reset
  // values.
  assign out_enable = tx_valid | e2_valid | (skid_count != 2'd0) | !out_rst_n;

  txarb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  // The next beat is chosen from registered state only (the skid count and
  // read pointer), so the late tx_ready steers nothing but the hold select in
  // front of each output register. The keep attribute holds that boundary in
  // synthesis: merged into the data select, tx_ready was carried east to a
  // gate beside the payload macros and back to the west pins, and missed by
  // 226 ps at SS after the clock tree (run final1, u_egress.tx_data[412]).
  always_comb begin
    if (skid_count != 2'd0) begin
      next_data   = skid_data[skid_read];
      next_sop    = skid_sop[skid_read];
      next_eop    = skid_eop[skid_read];
      next_dwords = skid_dwords[skid_read];
      next_cells  = skid_cells[skid_read];
    end else begin
      next_data   = packed_beat;
      next_sop    = e2_sop;
      next_eop    = e2_eop;
      next_dwords = e2_dwords;
      next_cells  = e2_cells;
    end
  end

  always_ff @(posedge out_clk) begin
    if (head_free) begin
      tx_data   <= next_data;
      tx_sop    <= next_sop;
      tx_eop    <= next_eop;
      tx_dwords <= next_dwords;
      tx_cells  <= next_cells;
    end
  end

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    logic         skid_clk;
    logic [511:0] data;
    logic         sop;
    logic         eop;
    logic [4:0]   dwords;
    logic [6:0]   cells;

    // The entry at the write pointer is free whenever a beat is in E2, so it
    // takes every such beat and the late tx_ready stays off the gate enable.
    // Only skid_push moves the pointer past it.
    txarb_clock_gate u_gate (
      .clk         (clk),
      .enable      (e2_valid & (skid_write == 2'(i))),
      .test_enable (test_enable),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      data   <= packed_beat;
      sop    <= e2_sop;
      eop    <= e2_eop;
      dwords <= e2_dwords;
      cells  <= e2_cells;
    end

    assign skid_data[i]   = data;
    assign skid_sop[i]    = sop;
    assign skid_eop[i]    = eop;
    assign skid_dwords[i] = dwords;
    assign skid_cells[i]  = cells;
  end

  always_ff @(posedge clk) begin
    if (!out_rst_n) begin
      tx_valid   <= 1'b0;
      skid_read  <= '0;
      skid_write <= '0;
      skid_count <= '0;
    end else begin
      tx_valid <= (tx_valid & !tx_ready) | from_skid | from_e2;
      if (from_skid)
        skid_read <= next_skid(skid_read);
      if (skid_push)
        skid_write <= next_skid(skid_write);
      skid_count <= skid_count + 2'(skid_push) - 2'(from_skid);
    end
  end

  // The pool counts a TLP until its last beat is taken
  always_ff @(posedge clk) begin
    if (!out_rst_n) begin
      tlp_done_valid <= 1'b0;
      tlp_done_cells <= '0;
    end else begin
      tlp_done_valid <= tx_valid & tx_ready & tx_eop;
      tlp_done_cells <= (tx_valid & tx_ready & tx_eop) ? tx_cells : 7'd0;
    end
  end

endmodule
