// ============================================================================
// txarb_ingress.sv : DMA beats into cells, headers and metadata
// ============================================================================

module txarb_ingress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // DMA ingress
  input  logic             dma_valid,
  output logic             dma_ready,
  input  logic [511:0]     dma_data,
  input  logic             dma_sop,
  input  logic             dma_eop,
  input  logic [127:0]     dma_hdr,
  input  logic [7:0]       dma_func,
  input  logic [1:0]       dma_class,
  input  logic [6:0]       dma_last_bytes,

  // Enqueue and load
  output logic             enq_valid,
  output logic [7:0]       enq_func,
  output logic [1:0]       enq_class,
  output logic [8:0]       enq_slot,
  input  logic             load_valid,
  input  logic [8:0]       load_slot,
  output logic             load_yield,
  output logic [127:0]     load_header,
  output logic [33:0]      load_meta,

  // Free lists
  input  logic             ready,
  input  logic [2:0]       class_room,
  output logic             reserve_valid,
  output logic             reserve_one,
  output logic             reserve_max,
  output logic             release_valid,
  output logic [6:0]       release_cells,
  input  logic [1:0][7:0]  slot_word,
  input  logic [1:0]       slot_valid,
  input  logic             slot_prefer,
  input  logic             slot_skewed,
  output logic [1:0]       slot_take,
  input  logic [1:0][7:0]  cell_head,
  input  logic [1:0]       cell_head_valid,
  input  logic             cell_prefer,
  output logic [1:0]       cell_take,
  input  logic [1:0]       link_room,
  output logic             link_write_valid,
  output logic [8:0]       link_write_cell,
  output logic [26:0]      link_write_next,

  // Payload port shared with egress
  input  logic             egress_read_valid,
  input  logic             egress_read_bank,
  output logic             cell_write_valid,
  output logic [8:0]       cell_write_cell,
  output logic [511:0]     cell_write_data
);

  // ==========================================================================
  // Beat and skid registers
  // ==========================================================================

  logic         accept;
  logic         accept_pending;
  logic         go;
  logic         admit;
  logic         beat_free;

  logic         beat_valid;
  logic         beat_sop;
  logic         beat_eop;
  logic         beat_pending;
  logic [511:0] beat_data;
  logic [127:0] beat_hdr;
  logic [7:0]   beat_func;
  logic [1:0]   beat_class;
  logic [6:0]   beat_last_bytes;

  logic         skid_valid;
  logic         skid_sop;
  logic         skid_eop;
  logic         skid_pending;
  logic [511:0] skid_data;
  logic [127:0] skid_hdr;
  logic [7:0]   skid_func;
  logic [1:0]   skid_class;
  logic [6:0]   skid_last_bytes;

  logic         wait_admit;
  logic         wait_admit_next;
  logic         skid_valid_next;
  logic         beat_load;
  logic         skid_load;

  assign accept         = dma_valid & dma_ready;
  assign accept_pending = accept & dma_sop & !class_room[dma_class];
  assign beat_free      = !beat_valid | go;
  assign beat_load      = beat_free & (skid_valid | accept);
  assign skid_load      = accept & !beat_free;

  assign skid_valid_next = skid_load | (skid_valid & !beat_free);
  assign wait_admit_next = accept_pending | (wait_admit & !admit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      wait_admit <= 1'b0;
      dma_ready  <= 1'b0;
    end else begin
      beat_valid <= beat_load | !beat_free;
      skid_valid <= skid_valid_next;
      wait_admit <= wait_admit_next;
      dma_ready  <= ready & !skid_valid_next & !wait_admit_next;
    end
  end

  // Control fields. The header, function and class are loaded only from a
  // first beat, so they stay with the TLP until its last beat.
  logic load_sop;

  assign load_sop = skid_valid ? skid_sop : dma_sop;

  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_sop        <= load_sop;
      beat_eop        <= skid_valid ? skid_eop        : dma_eop;
      beat_pending    <= skid_valid ? skid_pending    : accept_pending;
      beat_last_bytes <= skid_valid ? skid_last_bytes : dma_last_bytes;
    end else if (admit) begin
      beat_pending <= 1'b0;
    end
    if (beat_load && load_sop) begin
      beat_func  <= skid_valid ? skid_func  : dma_func;
      beat_class <= skid_valid ? skid_class : dma_class;
    end
    if (skid_load) begin
      skid_sop        <= dma_sop;
      skid_eop        <= dma_eop;
      skid_pending    <= accept_pending;
      skid_last_bytes <= dma_last_bytes;
    end
    if (skid_load && dma_sop) begin
      skid_func  <= dma_func;
      skid_class <= dma_class;
    end
  end

  // Wide fields on gated clocks
  logic beat_clk;
  logic skid_clk;
  logic beat_header_clk;
  logic skid_header_clk;

  txarb_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  txarb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  txarb_clock_gate u_beat_header_gate (
    .clk         (clk),
    .enable      (beat_load & load_sop),
    .test_enable (test_enable),
    .gated_clk   (beat_header_clk)
  );

  txarb_clock_gate u_skid_header_gate (
    .clk         (clk),
    .enable      (skid_load & dma_sop),
    .test_enable (test_enable),
    .gated_clk   (skid_header_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= skid_valid ? skid_data : dma_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= dma_data;
  end

  always_ff @(posedge beat_header_clk) begin
    beat_hdr <= skid_valid ? skid_hdr : dma_hdr;
  end

  always_ff @(posedge skid_header_clk) begin
    skid_hdr <= dma_hdr;
  end

  // ==========================================================================
  // Admission
  // ==========================================================================

  // A first beat taken with room reserves at once, so the next cycle's room
  // already counts it. One taken without room reserves when it is admitted.
  // A one-beat TLP reserves its own cell, if any, and a longer one the
  // largest size of its class, of which the last beat returns what is left.
  logic dma_single;
  logic dma_one;
  logic beat_single;
  logic beat_one;
  logic spare_clear;

  assign dma_single  = dma_sop & dma_eop;
  assign dma_one     = dma_single ? (dma_last_bytes != 7'd0) : (dma_class == 2'd1);
  assign beat_single = beat_sop & beat_eop;
  assign beat_one    = beat_single ? (beat_last_bytes != 7'd0) : (beat_class == 2'd1);

  assign admit         = beat_valid & beat_pending & class_room[beat_class];
  assign reserve_valid = (accept & dma_sop & class_room[dma_class]) | admit;
  assign reserve_one   = admit ? beat_one : dma_one;
  assign reserve_max   = admit ? (!beat_single & !beat_one) : (!dma_single & !dma_one);

  // Reserved cells not yet used, less the last beat's cell
  assign release_valid = accept & dma_eop & !dma_sop;
  assign spare_clear   = accept & dma_sop;

  always_ff @(posedge clk) begin
    if (spare_clear)
      release_cells <= 7'd62;
    else if (accept)
      release_cells <= release_cells - 7'd1;
  end

  // ==========================================================================
  // Write stage
  // ==========================================================================

  logic [8:0]   first_cell;
  logic [8:0]   group_cell;
  logic [1:0]   group_fill;
  logic [1:0][8:0] group_next;
  logic [6:0]   cell_count;
  logic [12:0]  arrival;

  logic         has_cell;
  logic [1:0]   cell_bank_free;
  logic         cell_bank;
  logic         cell_ok;
  logic         link_ok;
  logic [1:0]   slot_claim;
  logic [1:0]   slot_loaded;
  logic [1:0]   slot_bank_free;
  logic [1:0]   load_bank;
  logic [1:0]   pend_valid;
  logic [1:0]   pend_hit;
  logic [1:0][7:0] pend_address;
  logic         slot_bank;
  logic         slot_ok;
  logic         slot_wait;
  logic [255:0][2:0] queue_bank;
  logic         queue_prefer;
  logic [8:0]   new_cell;
  logic         link_due;
  logic [6:0]   cells_before;
  logic [6:0]   cells_used;
  logic [10:0]  dwords;
  logic [8:0]   tlp_first;
  logic [8:0]   tlp_slot;
  logic         last_go;

  assign has_cell = !(beat_sop & beat_eop & (beat_last_bytes == 7'd0));

  // Cell bank: not read by egress in this cycle
  assign cell_bank_free[0] = cell_head_valid[0] & !(egress_read_valid & !egress_read_bank);
  assign cell_bank_free[1] = cell_head_valid[1] & !(egress_read_valid &  egress_read_bank);
  assign cell_bank         = (&cell_bank_free) ? cell_prefer : cell_bank_free[1];
  assign cell_ok           = !has_cell | (|cell_bank_free);
  assign link_ok           = !link_due | link_room[group_cell[8]];
  assign new_cell          = {cell_bank, cell_head[cell_bank]};

  // Slot bank: the bank that the TLP's queue did not take last, so that
  // the slots of every queue alternate between the banks and the loads of a
  // streamed queue leave each bank's port free in every other cycle. The
  // bank with more free slots is taken instead while the free counts are far
  // apart. A header whose bank is loaded in this cycle waits in the bank's
  // pending word, so a bank qualifies unless it is loaded with its pending
  // word still full.
  assign load_bank[0]      = load_valid & !load_slot[0] & !slot_claim[0];
  assign load_bank[1]      = load_valid &  load_slot[0] & !slot_claim[1];
  assign pend_hit[0]       = pend_valid[0] & (pend_address[0] == load_slot[8:1]);
  assign pend_hit[1]       = pend_valid[1] & (pend_address[1] == load_slot[8:1]);
  assign slot_loaded[0]    = load_bank[0] & !pend_hit[0];
  assign slot_loaded[1]    = load_bank[1] & !pend_hit[1];
  assign slot_bank_free[0] = slot_valid[0] & !(load_bank[0] & pend_valid[0]);
  assign slot_bank_free[1] = slot_valid[1] & !(load_bank[1] & pend_valid[1]);
  assign queue_prefer      = !queue_bank[beat_func][beat_class];
  assign slot_bank         = (&slot_bank_free) ? (slot_skewed ? slot_prefer : queue_prefer) : slot_bank_free[1];
  assign slot_ok           = !beat_eop | (|slot_bank_free);
  assign tlp_slot          = {slot_word[slot_bank], slot_bank};

  assign go        = beat_valid & (!beat_pending | admit) & cell_ok & link_ok & slot_ok;
  assign slot_wait = beat_valid & (!beat_pending | admit) & cell_ok & link_ok & !slot_ok;

  // A last beat held by a load of the one bank with a free slot, while the
  // bank's pending word is full, claims that bank's port for the next cycle.
  // A load of the bank in L then yields its read, and the scheduler makes it
  // again in the next cycle. A load of a slot whose header is still pending
  // yields alike, while the pending word is written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_claim <= '0;
    end else begin
      slot_claim[0] <= slot_wait & slot_loaded[0] & slot_valid[0];
      slot_claim[1] <= slot_wait & slot_loaded[1] & slot_valid[1];
    end
  end

  assign load_yield = load_valid & (slot_claim[load_slot[0]] | pend_hit[load_slot[0]]);

  // Bank of the last slot taken by each queue. The first TLPs of the queues
  // prefer the banks by the parity of function and class.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int f = 0; f < 256; f++) begin
        for (int c = 0; c < 3; c++) begin
          queue_bank[f][c] <= ^{8'(f), 2'(c)};
        end
      end
    end else if (last_go) begin
      queue_bank[beat_func][beat_class] <= slot_bank;
    end
  end

  assign cell_take[0] = go & has_cell & !cell_bank;
  assign cell_take[1] = go & has_cell &  cell_bank;
  assign slot_take[0] = go & beat_eop & !slot_bank;
  assign slot_take[1] = go & beat_eop &  slot_bank;

  assign cell_write_valid = go & has_cell;
  assign cell_write_cell  = new_cell;
  assign cell_write_data  = beat_data;

  // The link word of every third cell holds the next three cells. It is
  // written when the third is known, or at the last beat with what there is.
  assign link_due         = !beat_sop & ((group_fill == 2'd2) | beat_eop);
  assign link_write_valid = go & link_due;
  assign link_write_cell  = group_cell;
  assign link_write_next  = {new_cell,
                             (group_fill == 2'd1) ? new_cell : group_next[1],
                             (group_fill == 2'd0) ? new_cell : group_next[0]};

  // TLP fields, from the beat itself on a single-beat TLP
  assign tlp_first    = beat_sop ? new_cell   : first_cell;
  assign cells_before = beat_sop ? 7'd0       : cell_count;
  assign cells_used   = cells_before + 7'(has_cell);
  assign dwords       = {cells_before, 4'd0} + (has_cell ? 11'(beat_last_bytes[6:2]) : 11'd0);

  assign last_go = go & beat_eop;

  always_ff @(posedge clk) begin
    if (go) begin
      cell_count <= cells_used;
      if (beat_sop || group_fill == 2'd2) begin
        group_cell <= new_cell;
        group_fill <= 2'd0;
      end else begin
        group_next[group_fill[0]] <= new_cell;
        group_fill                <= group_fill + 2'd1;
      end
      if (beat_sop)
        first_cell <= new_cell;
    end
  end

  // ==========================================================================
  // Header and metadata
  // ==========================================================================

  logic [33:0]       meta_word;
  logic              load_bank_q;
  logic [1:0][127:0] header_data;
  logic [1:0][33:0]  meta_data;

  assign meta_word = {beat_hdr[13], arrival, dwords, tlp_first};

  for (genvar b = 0; b < 2; b++) begin : g_slot_bank
    logic         load_here;
    logic         drain;
    logic         write_direct;
    logic         park;
    logic         ce;
    logic         pend_clk;
    logic         pend_full;
    logic [7:0]   pend_slot;
    logic [7:0]   address;
    logic [127:0] pend_header;
    logic [33:0]  pend_meta;

    // Port order: the load, then the pending word, then a new header
    assign load_here    = slot_loaded[b];
    assign drain        = pend_full & !load_here;
    assign write_direct = slot_take[b] & !load_here & !pend_full;
    assign park         = slot_take[b] & (load_here | pend_full);
    assign ce           = load_here | drain | write_direct;
    assign address      = load_here ? load_slot[8:1] : drain ? pend_slot : slot_word[b];

    always_ff @(posedge clk) begin
      if (!rst_n)
        pend_full <= 1'b0;
      else
        pend_full <= park | (pend_full & load_here);
    end

    assign pend_valid[b]   = pend_full;
    assign pend_address[b] = pend_slot;

    txarb_clock_gate u_pend_gate (
      .clk         (clk),
      .enable      (park),
      .test_enable (test_enable),
      .gated_clk   (pend_clk)
    );

    always_ff @(posedge pend_clk) begin
      pend_slot   <= slot_word[b];
      pend_header <= beat_hdr;
      pend_meta   <= meta_word;
    end

    txarb_sram_sp #(.WIDTH(128)) u_header (
      .clk          (clk),
      .enable       (ce),
      .write_enable (drain | write_direct),
      .address      (address),
      .write_data   (drain ? pend_header : beat_hdr),
      .read_data    (header_data[b])
    );

    txarb_sram_sp #(.WIDTH(34)) u_meta (
      .clk          (clk),
      .enable       (ce),
      .write_enable (drain | write_direct),
      .address      (address),
      .write_data   (drain ? pend_meta : meta_word),
      .read_data    (meta_data[b])
    );
  end

  always_ff @(posedge clk) begin
    if (load_valid)
      load_bank_q <= load_slot[0];
  end

  assign load_header = header_data[load_bank_q];
  assign load_meta   = meta_data[load_bank_q];

  // ==========================================================================
  // Enqueue
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_valid <= 1'b0;
      arrival   <= '0;
    end else begin
      enq_valid <= last_go;
      if (last_go)
        arrival <= arrival + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (last_go) begin
      enq_func  <= beat_func;
      enq_class <= beat_class;
      enq_slot  <= tlp_slot;
    end
  end

endmodule
