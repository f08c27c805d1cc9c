// ============================================================================
// txarb.sv : PCIe transmit arbiter, top level
// ============================================================================

module txarb #(
  parameter int WINDOW_DEPTH = 1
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

  // ==========================================================================
  // Resets and test
  // ==========================================================================

  logic core_reset_n;
  logic cfg_reset_core_n;
  logic cfg_reset_n;
  logic core_reset_cfg_n;
  logic test_enable;

  // Each raw reset is synchronized in both domains
  txarb_reset_sync u_core_reset (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .rst_n     (core_reset_n)
  );

  txarb_reset_sync u_cfg_reset_core (
    .clk       (core_clk),
    .raw_rst_n (cfg_rst_n),
    .rst_n     (cfg_reset_core_n)
  );

  txarb_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .raw_rst_n (cfg_rst_n),
    .rst_n     (cfg_reset_n)
  );

  txarb_reset_sync u_core_reset_cfg (
    .clk       (cfg_clk),
    .raw_rst_n (core_rst_n),
    .rst_n     (core_reset_cfg_n)
  );

  assign test_enable = test_mode | scan_en;

  // Core reset registers
  // Each unit takes the core reset from its own register, placed with the
  // unit, so no reset net or clock-gate enable runs back across the strip to
  // the synchronizer. All are one stage behind it, so every unit leaves reset
  // at the same edge. The keep attribute stops synthesis from merging them.
  logic ingress_reset_n;
  logic free_list_reset_n;
  logic egress_reset_n;
  logic output_reset_n;
  logic cfg_unit_reset_n;
  logic queue_reset_n;
  logic drr_reset_n;
  logic window_reset_n;
  logic credit_reset_n;
  logic pick_reset_n;

  (* keep *) always_ff @(posedge core_clk) ingress_reset_n   <= core_reset_n;
  (* keep *) always_ff @(posedge core_clk) free_list_reset_n <= core_reset_n;
  (* keep *) always_ff @(posedge core_clk) egress_reset_n    <= core_reset_n;
  (* keep *) always_ff @(posedge core_clk) output_reset_n    <= core_reset_n;
  (* keep *) always_ff @(posedge core_clk) cfg_unit_reset_n  <= core_reset_n;
  (* keep *) always_ff @(posedge core_clk) queue_reset_n     <= core_reset_n;
  (* keep *) always_ff @(posedge core_clk) drr_reset_n       <= core_reset_n;
  (* keep *) always_ff @(posedge core_clk) window_reset_n    <= core_reset_n;
  (* keep *) always_ff @(posedge core_clk) credit_reset_n    <= core_reset_n;
  (* keep *) always_ff @(posedge core_clk) pick_reset_n      <= core_reset_n;

  // Configuration path reset registers
  // Each synchronizer output that the configuration path takes is registered
  // once, as the core reset is, so every register of a half is reset at one
  // edge and cfg_pkt_ready falls at a cfg_clk edge after a core reset.
  logic read_half_cfg_reset_n;
  logic write_half_cfg_reset_n;
  logic write_half_core_reset_n;

  always_ff @(posedge core_clk) read_half_cfg_reset_n   <= cfg_reset_core_n;
  always_ff @(posedge cfg_clk)  write_half_cfg_reset_n  <= cfg_reset_n;
  always_ff @(posedge cfg_clk)  write_half_core_reset_n <= core_reset_cfg_n;

  // Port handshakes
  // The synchronized resets fall without a clock edge, so these outputs drop
  // in the cycle a reset is asserted. The units are reset at the second edge,
  // through their reset registers. cfg_pkt_ready falls that way only with
  // cfg_rst_n, which resets the source too.
  logic       ingress_ready;
  logic [2:0] class_room;
  logic       egress_valid;
  logic       cfg_ready;

  assign dma_ready      = ingress_ready & core_reset_n;
  assign dma_class_room = class_room & {3{core_reset_n}};
  assign tx_valid       = egress_valid & core_reset_n;
  assign cfg_pkt_ready  = cfg_ready & cfg_reset_n;

  // Chains are stitched after placement, so scan_in has no load here
  assign scan_out = '0;

  // ==========================================================================
  // Storage path
  // ==========================================================================

  logic              ready;
  logic [1:0][7:0]   slot_word;
  logic [1:0]        slot_valid;
  logic              slot_prefer;
  logic              slot_skewed;
  logic [1:0]        slot_take;
  logic              slot_free_valid;
  logic [8:0]        slot_free;
  logic [1:0][7:0]   cell_head;
  logic [1:0]        cell_head_valid;
  logic              cell_prefer;
  logic [1:0]        cell_take;
  logic              cell_free_valid;
  logic [8:0]        cell_free;
  logic              tlp_done_valid;
  logic [6:0]        tlp_done_cells;
  logic [1:0]        spill_hold;
  logic              link_write_valid;
  logic [8:0]        link_write_cell;
  logic [26:0]       link_write_next;
  logic [1:0]        link_room;
  logic              link_read_valid;
  logic [8:0]        link_read_cell;
  logic [26:0]       link_read_data;
  logic              reserve_valid;
  logic              reserve_one;
  logic              reserve_max;
  logic              release_valid;
  logic [6:0]        release_cells;
  logic              egress_read_valid;
  logic              egress_read_bank;
  logic              cell_write_valid;
  logic [8:0]        cell_write_cell;
  logic [511:0]      cell_write_data;

  logic              enq_valid;
  logic [7:0]        enq_func;
  logic [1:0]        enq_class;
  logic [8:0]        enq_slot;
  logic              load_valid;
  logic [8:0]        load_slot;
  logic              load_yield;
  logic [127:0]      load_header;
  logic [33:0]       load_meta;
  logic              pick_valid;
  logic [127:0]      pick_header;
  logic [8:0]        pick_slot;
  logic [8:0]        pick_first_cell;
  logic [10:0]       pick_dwords;
  logic              egress_ready;
  logic              sched_init_done;

  txarb_ingress u_ingress (
    .clk               (core_clk),
    .rst_n             (ingress_reset_n),
    .test_enable       (test_enable),
    .dma_valid         (dma_valid),
    .dma_ready         (ingress_ready),
    .dma_data          (dma_data),
    .dma_sop           (dma_sop),
    .dma_eop           (dma_eop),
    .dma_hdr           (dma_hdr),
    .dma_func          (dma_func),
    .dma_class         (dma_class),
    .dma_last_bytes    (dma_last_bytes),
    .enq_valid         (enq_valid),
    .enq_func          (enq_func),
    .enq_class         (enq_class),
    .enq_slot          (enq_slot),
    .load_valid        (load_valid),
    .load_slot         (load_slot),
    .load_yield        (load_yield),
    .load_header       (load_header),
    .load_meta         (load_meta),
    .ready             (ready),
    .class_room        (class_room),
    .reserve_valid     (reserve_valid),
    .reserve_one       (reserve_one),
    .reserve_max       (reserve_max),
    .release_valid     (release_valid),
    .release_cells     (release_cells),
    .slot_word         (slot_word),
    .slot_valid        (slot_valid),
    .slot_prefer       (slot_prefer),
    .slot_skewed       (slot_skewed),
    .slot_take         (slot_take),
    .cell_head         (cell_head),
    .cell_head_valid   (cell_head_valid),
    .cell_prefer       (cell_prefer),
    .cell_take         (cell_take),
    .link_room         (link_room),
    .link_write_valid  (link_write_valid),
    .link_write_cell   (link_write_cell),
    .link_write_next   (link_write_next),
    .egress_read_valid (egress_read_valid),
    .egress_read_bank  (egress_read_bank),
    .cell_write_valid  (cell_write_valid),
    .cell_write_cell   (cell_write_cell),
    .cell_write_data   (cell_write_data)
  );

  txarb_free_list u_free_list (
    .clk              (core_clk),
    .rst_n            (free_list_reset_n),
    .sched_init_done  (sched_init_done),
    .ready            (ready),
    .slot_word        (slot_word),
    .slot_valid       (slot_valid),
    .slot_prefer      (slot_prefer),
    .slot_skewed      (slot_skewed),
    .slot_take        (slot_take),
    .slot_free_valid  (slot_free_valid),
    .slot_free        (slot_free),
    .cell_head        (cell_head),
    .cell_head_valid  (cell_head_valid),
    .cell_prefer      (cell_prefer),
    .cell_take        (cell_take),
    .cell_free_valid  (cell_free_valid),
    .cell_free        (cell_free),
    .tlp_done_valid   (tlp_done_valid),
    .tlp_done_cells   (tlp_done_cells),
    .spill_hold       (spill_hold),
    .link_write_valid (link_write_valid),
    .link_write_cell  (link_write_cell),
    .link_write_next  (link_write_next),
    .link_room        (link_room),
    .link_read_valid  (link_read_valid),
    .link_read_cell   (link_read_cell),
    .link_read_data   (link_read_data),
    .reserve_valid    (reserve_valid),
    .reserve_one      (reserve_one),
    .reserve_max      (reserve_max),
    .release_valid    (release_valid),
    .release_cells    (release_cells),
    .class_room       (class_room)
  );

  txarb_egress u_egress (
    .clk               (core_clk),
    .rst_n             (egress_reset_n),
    .out_rst_n         (output_reset_n),
    .test_enable       (test_enable),
    .pick_valid        (pick_valid),
    .pick_header       (pick_header),
    .pick_slot         (pick_slot),
    .pick_first_cell   (pick_first_cell),
    .pick_dwords       (pick_dwords),
    .egress_ready      (egress_ready),
    .tx_valid          (egress_valid),
    .tx_ready          (tx_ready),
    .tx_data           (tx_data),
    .tx_sop            (tx_sop),
    .tx_eop            (tx_eop),
    .tx_dwords         (tx_dwords),
    .slot_free_valid   (slot_free_valid),
    .slot_free         (slot_free),
    .cell_free_valid   (cell_free_valid),
    .cell_free         (cell_free),
    .tlp_done_valid    (tlp_done_valid),
    .tlp_done_cells    (tlp_done_cells),
    .spill_hold        (spill_hold),
    .link_read_valid   (link_read_valid),
    .link_read_cell    (link_read_cell),
    .link_read_data    (link_read_data),
    .egress_read_valid (egress_read_valid),
    .egress_read_bank  (egress_read_bank),
    .cell_write_valid  (cell_write_valid),
    .cell_write_cell   (cell_write_cell),
    .cell_write_data   (cell_write_data)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic        cfg_quantum_valid;
  logic        cfg_quantum_ready;
  logic [7:0]  cfg_quantum_func;
  logic [9:0]  cfg_quantum;
  logic [31:0] cfg_pf_weight;
  logic [5:0]  cfg_credit_infinite;

  txarb_cfg u_cfg (
    .core_clk            (core_clk),
    .core_rst_n          (cfg_unit_reset_n),
    .core_cfg_rst_n      (read_half_cfg_reset_n),
    .cfg_clk             (cfg_clk),
    .cfg_rst_n           (write_half_cfg_reset_n),
    .cfg_core_rst_n      (write_half_core_reset_n),
    .cfg_pkt_valid       (cfg_pkt_valid),
    .cfg_pkt_ready       (cfg_ready),
    .cfg_pkt_data        (cfg_pkt_data),
    .cfg_pkt_last        (cfg_pkt_last),
    .sched_init_done     (sched_init_done),
    .cfg_quantum_valid   (cfg_quantum_valid),
    .cfg_quantum_ready   (cfg_quantum_ready),
    .cfg_quantum_func    (cfg_quantum_func),
    .cfg_quantum         (cfg_quantum),
    .cfg_pf_weight       (cfg_pf_weight),
    .cfg_credit_infinite (cfg_credit_infinite)
  );

  // ==========================================================================
  // Scheduler
  // ==========================================================================

  localparam int ENTRIES    = WINDOW_DEPTH + 1;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  logic                          e0_empty;
  logic                          link_valid;
  logic [8:0]                    link_old_tail;
  logic [8:0]                    link_slot;
  logic [7:0]                    link_func;
  logic [1:0]                    link_class;
  logic                          tlp_link_read_valid;
  logic [8:0]                    tlp_link_read_slot;
  logic                          lt_next_valid;
  logic [8:0]                    lt_next_slot;
  logic                          a_valid;
  logic                          a_commit;
  logic [8:0]                    a_slot;
  logic [7:0]                    a_func;
  logic [7:0]                    a1_func;
  logic [1:0]                    a1_class;
  logic [8:0]                    a1_slot;
  logic [1:0]                    a_class;
  logic [8:0]                    a_next;
  logic                          succ_valid;
  logic [8:0]                    succ_slot;
  logic                          a_posted_waiting;

  logic                          write_valid;
  logic [1:0]                    write_pf;
  logic [1:0]                    write_class;
  logic [127:0]                  write_header;
  logic [8:0]                    write_slot;
  logic [8:0]                    write_first_cell;
  logic [10:0]                   write_dwords;
  logic [6:0]                    write_cost;
  logic [8:0]                    write_credits;
  logic [5:0]                    write_member;
  logic [12:0]                   write_arrival;
  logic                          write_aged;
  logic [11:0][COUNT_BITS-1:0]   count;
  logic [11:0][2:0]              recent_picks;
  logic [3:0][ENTRIES-1:0]       posted_valid;
  logic [3:0][ENTRIES-1:0][5:0]  posted_member;
  logic [3:0][ENTRIES-1:0][12:0] posted_arrival;
  logic [3:0][ENTRIES-1:0]       posted_aged;
  logic [3:0][ENTRIES-1:0]       posted_aging;

  logic [11:0]                   pop;
  logic [11:0]                   head_valid;
  logic [11:0][6:0]              head_cost;
  logic [11:0][8:0]              head_credits;
  logic [11:0][127:0]            head_header;
  logic [11:0][8:0]              head_slot;
  logic [11:0][8:0]              head_first_cell;
  logic [11:0][10:0]             head_dwords;
  logic [11:0]                   eligible;
  logic [3:0]                    pf_spent;
  logic                          picked;

  txarb_queue u_queue (
    .clk              (core_clk),
    .rst_n            (queue_reset_n),
    .enq_valid        (enq_valid),
    .enq_func         (enq_func),
    .enq_class        (enq_class),
    .enq_slot         (enq_slot),
    .e0_empty         (e0_empty),
    .link_valid       (link_valid),
    .link_old_tail    (link_old_tail),
    .link_slot        (link_slot),
    .link_func        (link_func),
    .link_class       (link_class),
    .link_read_valid  (tlp_link_read_valid),
    .link_read_slot   (tlp_link_read_slot),
    .lt_next_valid    (lt_next_valid),
    .lt_next_slot     (lt_next_slot),
    .a_valid          (a_valid),
    .a_commit         (a_commit),
    .a_slot           (a_slot),
    .a_func           (a_func),
    .a_class          (a_class),
    .a_next           (a_next),
    .a1_func          (a1_func),
    .a1_class         (a1_class),
    .a1_slot          (a1_slot),
    .succ_valid       (succ_valid),
    .succ_slot        (succ_slot),
    .a_posted_waiting (a_posted_waiting)
  );

  txarb_drr #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_drr (
    .clk               (core_clk),
    .rst_n             (drr_reset_n),
    .enq_valid         (enq_valid),
    .enq_func          (enq_func),
    .enq_class         (enq_class),
    .enq_slot          (enq_slot),
    .e0_empty          (e0_empty),
    .link_valid        (link_valid),
    .link_old_tail     (link_old_tail),
    .link_slot         (link_slot),
    .link_func         (link_func),
    .link_class        (link_class),
    .link_read_valid   (tlp_link_read_valid),
    .link_read_slot    (tlp_link_read_slot),
    .lt_next_valid     (lt_next_valid),
    .lt_next_slot      (lt_next_slot),
    .a_valid           (a_valid),
    .a_commit          (a_commit),
    .a_slot            (a_slot),
    .a_func            (a_func),
    .a_class           (a_class),
    .a_next            (a_next),
    .succ_valid        (succ_valid),
    .succ_slot         (succ_slot),
    .a_posted_waiting  (a_posted_waiting),
    .a1_func           (a1_func),
    .a1_class          (a1_class),
    .a1_slot           (a1_slot),
    .load_valid        (load_valid),
    .load_slot         (load_slot),
    .load_yield        (load_yield),
    .load_header       (load_header),
    .load_meta         (load_meta),
    .write_valid       (write_valid),
    .write_pf          (write_pf),
    .write_class       (write_class),
    .write_header      (write_header),
    .write_slot        (write_slot),
    .write_first_cell  (write_first_cell),
    .write_dwords      (write_dwords),
    .write_cost        (write_cost),
    .write_credits     (write_credits),
    .write_member      (write_member),
    .write_arrival     (write_arrival),
    .write_aged        (write_aged),
    .count             (count),
    .recent_picks      (recent_picks),
    .eligible          (eligible),
    .pf_spent          (pf_spent),
    .picked            (picked),
    .posted_valid      (posted_valid),
    .posted_member     (posted_member),
    .posted_arrival    (posted_arrival),
    .posted_aged       (posted_aged),
    .posted_aging      (posted_aging),
    .cfg_quantum_valid (cfg_quantum_valid),
    .cfg_quantum_func  (cfg_quantum_func),
    .cfg_quantum       (cfg_quantum),
    .cfg_quantum_ready (cfg_quantum_ready),
    .sched_init_done   (sched_init_done)
  );

  txarb_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk              (core_clk),
    .rst_n            (window_reset_n),
    .test_enable      (test_enable),
    .write_valid      (write_valid),
    .write_pf         (write_pf),
    .write_class      (write_class),
    .write_header     (write_header),
    .write_slot       (write_slot),
    .write_first_cell (write_first_cell),
    .write_dwords     (write_dwords),
    .write_cost       (write_cost),
    .write_credits    (write_credits),
    .write_member     (write_member),
    .write_arrival    (write_arrival),
    .write_aged       (write_aged),
    .pop              (pop),
    .count            (count),
    .recent_picks     (recent_picks),
    .head_valid       (head_valid),
    .head_cost        (head_cost),
    .head_credits     (head_credits),
    .head_header      (head_header),
    .head_slot        (head_slot),
    .head_first_cell  (head_first_cell),
    .head_dwords      (head_dwords),
    .posted_valid     (posted_valid),
    .posted_member    (posted_member),
    .posted_arrival   (posted_arrival),
    .posted_aged      (posted_aged),
    .posted_aging     (posted_aging)
  );

  txarb_credit u_credit (
    .clk             (core_clk),
    .rst_n           (credit_reset_n),
    .fc_valid        (fc_valid),
    .fc_class        (fc_class),
    .fc_hdr_credits  (fc_hdr_credits),
    .fc_data_credits (fc_data_credits),
    .credit_infinite (cfg_credit_infinite),
    .head_valid      (head_valid),
    .head_credits    (head_credits),
    .pop             (pop),
    .eligible        (eligible)
  );

  txarb_pick u_pick (
    .clk             (core_clk),
    .rst_n           (pick_reset_n),
    .egress_ready    (egress_ready),
    .pf_weight       (cfg_pf_weight),
    .eligible        (eligible),
    .head_cost       (head_cost),
    .head_header     (head_header),
    .head_slot       (head_slot),
    .head_first_cell (head_first_cell),
    .head_dwords     (head_dwords),
    .pop             (pop),
    .pf_spent        (pf_spent),
    .picked          (picked),
    .pick_valid      (pick_valid),
    .pick_header     (pick_header),
    .pick_slot       (pick_slot),
    .pick_first_cell (pick_first_cell),
    .pick_dwords     (pick_dwords)
  );

endmodule
