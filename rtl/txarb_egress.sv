// ============================================================================
// txarb_egress.sv : link walk, payload read, packing and tx stream
// ============================================================================

module txarb_egress (
  input  logic             clk,
  input  logic             rst_n,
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
  input  logic [1:0]       spill_hold,
  output logic             link_read_valid,
  output logic [8:0]       link_read_cell,
  input  logic [8:0]       link_read_data,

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

  localparam int QUEUE_DEPTH = 5;

  logic [QUEUE_DEPTH-1:0][127:0] queue_header;
  logic [QUEUE_DEPTH-1:0][8:0]   queue_first;
  logic [QUEUE_DEPTH-1:0][6:0]   queue_cells;
  logic [QUEUE_DEPTH-1:0][6:0]   queue_last_beat;
  logic [QUEUE_DEPTH-1:0][4:0]   queue_tail;
  logic [QUEUE_DEPTH-1:0]        queue_empty;
  logic [QUEUE_DEPTH-1:0]        queue_multi;

  function automatic logic [2:0] next_index(input logic [2:0] index);
    return (index == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  logic [2:0] queue_write;
  logic [2:0] queue_walk;
  logic [2:0] queue_read;
  logic [2:0] queue_count;
  logic [2:0] queue_count_next;
  logic [2:0] walk_pending;
  logic [2:0] read_pending;
  logic       release_entry;

  logic [6:0]  pick_cells;
  logic        pick_empty;
  logic        pick_multi;
  logic [6:0]  pick_last_beat;
  logic [4:0]  pick_tail;

  // Cells, last beat index and last-beat dwords of a pick
  assign pick_cells     = 7'((pick_dwords + 11'd15) >> 4);
  assign pick_last_beat = 7'((pick_dwords + 11'd3) >> 4);
  assign pick_empty     = pick_dwords == 11'd0;
  assign pick_multi     = pick_dwords > 11'd16;
  assign pick_tail      = (pick_dwords[1:0] == 2'd0 && pick_dwords[3:2] == 2'd3) ? 5'd16 :
                          {1'b0, pick_dwords[3:0] + 4'd4};

  assign slot_free_valid = pick_valid;
  assign slot_free       = pick_slot;

  assign queue_count_next = queue_count + 3'(pick_valid) - 3'(release_entry);

  // A pick may come in the cycle after egress_ready, so keep room for two
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write  <= '0;
      queue_count  <= '0;
      egress_ready <= 1'b0;
    end else begin
      if (pick_valid)
        queue_write <= next_index(queue_write);
      queue_count  <= queue_count_next;
      egress_ready <= queue_count_next <= 3'(QUEUE_DEPTH - 2);
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic         entry_load;
    logic         entry_clk;
    logic [127:0] header;
    logic [8:0]   first;
    logic [6:0]   cells;
    logic [6:0]   last_beat;
    logic [4:0]   tail;
    logic         empty;
    logic         multi;

    assign entry_load = pick_valid & (queue_write == 3'(e));

    txarb_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      header    <= pick_header;
      first     <= pick_first_cell;
      cells     <= pick_cells;
      last_beat <= pick_last_beat;
      tail      <= pick_tail;
      empty     <= pick_empty;
      multi     <= pick_multi;
    end

    assign queue_header[e]    = header;
    assign queue_first[e]     = first;
    assign queue_cells[e]     = cells;
    assign queue_last_beat[e] = last_beat;
    assign queue_tail[e]      = tail;
    assign queue_empty[e]     = empty;
    assign queue_multi[e]     = multi;
  end

  // ==========================================================================
  // Link walk
  // ==========================================================================

  logic [3:0][8:0] cell_queue;
  logic [1:0]      cell_read;
  logic [1:0]      cell_write;
  logic [2:0]      cell_count;
  logic            cell_pop;

  logic        walk_inflight;
  logic [6:0]  walk_left;
  logic        walk_more;
  logic [8:0]  walk_cell;

  logic        job_valid;
  logic        job_bypass;
  logic [8:0]  job_first;
  logic [6:0]  job_cells;
  logic        job_empty;
  logic        job_multi;
  logic        read_want;
  logic        take_job;
  logic        push;
  logic [8:0]  push_cell;
  logic [6:0]  left_after;
  logic [8:0]  last_cell;

  // The walk takes a pick straight from the scheduler when it has caught up
  assign job_bypass = walk_pending == 3'd0;
  assign job_valid  = !job_bypass | pick_valid;
  assign job_first  = job_bypass ? pick_first_cell : queue_first[queue_walk];
  assign job_cells  = job_bypass ? pick_cells      : queue_cells[queue_walk];
  assign job_empty  = job_bypass ? pick_empty      : queue_empty[queue_walk];
  assign job_multi  = job_bypass ? pick_multi      : queue_multi[queue_walk];

  always_comb begin
    take_job   = 1'b0;
    push       = 1'b0;
    push_cell  = link_read_data;
    left_after = walk_left;
    last_cell  = walk_cell;
    read_want  = walk_left != 7'd0;
    if (walk_inflight) begin
      push       = 1'b1;
      left_after = walk_left - 7'd1;
      last_cell  = link_read_data;
      read_want  = walk_more;
    end else if (walk_left == 7'd0 && job_valid) begin
      if (job_empty) begin
        take_job = 1'b1;
      end else if (cell_count != 3'd4) begin
        take_job   = 1'b1;
        push       = 1'b1;
        push_cell  = job_first;
        left_after = job_cells - 7'd1;
        last_cell  = job_first;
        read_want  = job_multi;
      end
    end
  end

  // A read result is always pushed, so a read needs room without any pop
  assign link_read_valid = read_want & ((cell_count + 3'(push)) <= 3'd3);
  assign link_read_cell  = last_cell;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_walk    <= '0;
      walk_pending  <= '0;
      walk_inflight <= 1'b0;
      walk_left     <= '0;
      walk_more     <= 1'b0;
      cell_read     <= '0;
      cell_write    <= '0;
      cell_count    <= '0;
    end else begin
      if (take_job)
        queue_walk <= next_index(queue_walk);
      walk_pending  <= walk_pending + 3'(pick_valid) - 3'(take_job);
      walk_inflight <= link_read_valid;
      walk_left     <= left_after;
      walk_more     <= left_after > 7'd1;
      cell_read     <= cell_read + 2'(cell_pop);
      cell_write    <= cell_write + 2'(push);
      cell_count    <= cell_count + 3'(push) - 3'(cell_pop);
    end
  end

  always_ff @(posedge clk) begin
    walk_cell <= last_cell;
    if (push)
      cell_queue[cell_write] <= push_cell;
  end

  // ==========================================================================
  // Beat issue (E0)
  // ==========================================================================

  logic [6:0] beat_index;
  logic [2:0] entry;
  logic       descriptor_valid;
  logic       needs_cell;
  logic       last_beat;
  logic [8:0] next_cell;
  logic       cell_ok;
  logic       room_ok;
  logic       issue;
  logic [1:0] out_count;
  logic       drain;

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

  assign entry            = queue_read;
  assign descriptor_valid = read_pending != 3'd0;
  assign needs_cell       = beat_index < queue_cells[entry];
  assign last_beat        = beat_index == queue_last_beat[entry];
  assign next_cell        = cell_queue[cell_read];
  assign cell_ok          = !needs_cell | ((cell_count != 3'd0) & !spill_hold[next_cell[8]]);
  assign drain            = tx_valid & tx_ready;

  // Output room for the beats in E1 and E2 and this one, less the beat taken now
  assign room_ok = ({1'b0, out_count} + 3'(e1_valid) + 3'(e2_valid)) <= (3'd2 + 3'(drain));
  assign issue    = descriptor_valid & cell_ok & room_ok;
  assign cell_pop = issue & needs_cell;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read   <= '0;
      read_pending <= '0;
      beat_index   <= '0;
      e1_valid   <= 1'b0;
      e2_valid   <= 1'b0;
    end else begin
      e1_valid     <= issue;
      e2_valid     <= e1_valid;
      read_pending <= read_pending + 3'(take_job) - 3'(issue & last_beat);
      if (issue) begin
        if (last_beat) begin
          queue_read <= next_index(queue_read);
          beat_index <= '0;
        end else begin
          beat_index <= beat_index + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      e1_sop    <= beat_index == 7'd0;
      e1_eop    <= last_beat;
      e1_read   <= needs_cell;
      e1_dwords <= last_beat ? queue_tail[entry] : 5'd16;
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

  logic                  read_now;
  logic [1:0][511:0]     payload_data;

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

  assign release_entry = e2_valid & e2_eop;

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
  // Output queue
  // ==========================================================================

  logic [2:0][511:0] out_data;
  logic [2:0]        out_sop;
  logic [2:0]        out_eop;
  logic [2:0][4:0]   out_dwords;
  logic [1:0]        out_kept;
  logic [2:0]        out_load;

  assign out_kept = out_count - 2'(drain);

  for (genvar i = 0; i < 3; i++) begin : g_out
    logic         from_beat;
    logic         out_clk;
    logic [511:0] data;

    assign out_data[i] = data;

    assign from_beat   = e2_valid & (out_kept == 2'(i));
    assign out_load[i] = from_beat | drain;

    txarb_clock_gate u_gate (
      .clk         (clk),
      .enable      (out_load[i]),
      .test_enable (test_enable),
      .gated_clk   (out_clk)
    );

    if (i < 2) begin : g_shift
      always_ff @(posedge out_clk) begin
        data <= from_beat ? packed_beat : out_data[i+1];
      end

      always_ff @(posedge clk) begin
        if (out_load[i]) begin
          out_sop[i]    <= from_beat ? e2_sop    : out_sop[i+1];
          out_eop[i]    <= from_beat ? e2_eop    : out_eop[i+1];
          out_dwords[i] <= from_beat ? e2_dwords : out_dwords[i+1];
        end
      end
    end else begin : g_tail
      always_ff @(posedge out_clk) begin
        data <= packed_beat;
      end

      always_ff @(posedge clk) begin
        if (out_load[i]) begin
          out_sop[i]    <= e2_sop;
          out_eop[i]    <= e2_eop;
          out_dwords[i] <= e2_dwords;
        end
      end
    end
  end

  logic [1:0] out_count_next;

  assign out_count_next = out_kept + 2'(e2_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= '0;
      tx_valid  <= 1'b0;
    end else begin
      out_count <= out_count_next;
      tx_valid  <= out_count_next != 2'd0;
    end
  end

  assign tx_data   = out_data[0];
  assign tx_sop    = out_sop[0];
  assign tx_eop    = out_eop[0];
  assign tx_dwords = out_dwords[0];

endmodule
