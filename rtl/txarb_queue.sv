// ============================================================================
// txarb_queue.sv : per-function, per-class TLP queues
// ============================================================================

module txarb_queue
  import txarb_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // Enqueue from ingress
  input  logic            enq_valid,
  input  logic [7:0]      enq_func,
  input  logic [1:0]      enq_class,
  input  logic [8:0]      enq_slot,
  output logic            e0_empty,

  // Link write in E2
  output logic            link_valid,
  output logic [7:0]      link_func,
  output logic [1:0]      link_class,
  output logic [8:0]      link_old_tail,
  output logic [8:0]      link_slot,

  // Walk read in I, successor in L
  input  logic            link_read_valid,
  input  logic [8:0]      link_read_slot,
  output logic            lt_next_valid,
  output logic [8:0]      lt_next_slot,

  // Dequeue in A2
  input  logic            a_valid,
  input  logic            a_commit,
  input  logic [8:0]      a_slot,
  input  logic [7:0]      a_func,
  input  logic [1:0]      a_class,
  input  logic [8:0]      a_next,
  input  logic [7:0]      a1_func,
  input  logic [1:0]      a1_class,
  input  logic [8:0]      a1_slot,
  output logic            succ_valid,
  output logic [8:0]      succ_slot,
  output logic            a_posted_waiting
);

  // ==========================================================================
  // Queue state
  // ==========================================================================

  logic [255:0][2:0] nonempty;
  logic [511:0]      has_next;

  // ==========================================================================
  // E0: tail table read and write
  // ==========================================================================

  logic [63:0] tail_read_data;
  logic [63:0] tail_write_data;
  logic [63:0] tail_write_mask;
  logic [5:0]  tail_field;

  // The dequeue update of the non-empty bits follows the late commit, so it
  // is registered and written one cycle later. Both lookups see it at once
  // through a bypass.
  logic       dequeue_write_valid;
  logic [7:0] dequeue_write_func;
  logic [1:0] dequeue_write_class;
  logic       dequeue_write_value;
  logic       e0_dequeue_hit;

  assign e0_dequeue_hit = dequeue_write_valid && dequeue_write_func == enq_func && dequeue_write_class == enq_class;
  assign e0_empty       = e0_dequeue_hit ? !dequeue_write_value : !nonempty[enq_func][enq_class];

  always_comb begin
    tail_field = {enq_func[0], 5'd0} + 6'(9 * enq_class);
    tail_write_data = 64'(enq_slot) << tail_field;
    tail_write_mask = 64'h1FF << tail_field;
  end

  txarb_rf_1r1w u_tail_table (
    .clk           (clk),
    .read_enable   (enq_valid),
    .read_address  (enq_func[7:1]),
    .read_data     (tail_read_data),
    .write_enable  (enq_valid),
    .write_address (enq_func[7:1]),
    .write_data    (tail_write_data),
    .write_mask    (tail_write_mask)
  );

  // ==========================================================================
  // E1: old tail of a non-empty queue
  // ==========================================================================

  logic       e1_valid;
  logic [7:0] e1_func;
  logic [1:0] e1_class;
  logic [8:0] e1_slot;
  logic [5:0] e1_field;
  logic [8:0] e1_old_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= enq_valid && !e0_empty;
    end
  end

  always_ff @(posedge clk) begin
    e1_func  <= enq_func;
    e1_class <= enq_class;
    e1_slot  <= enq_slot;
  end

  assign e1_field    = {e1_func[0], 5'd0} + 6'(9 * e1_class);
  assign e1_old_tail = 9'(tail_read_data >> e1_field);

  // ==========================================================================
  // E2: link write
  // ==========================================================================

  logic       e2_valid;
  logic [7:0] e2_func;
  logic [1:0] e2_class;
  logic [8:0] e2_slot;
  logic [8:0] e2_old_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
    end
  end

  always_ff @(posedge clk) begin
    e2_func     <= e1_func;
    e2_class    <= e1_class;
    e2_slot     <= e1_slot;
    e2_old_tail <= e1_old_tail;
  end

  assign link_valid    = e2_valid;
  assign link_func     = e2_func;
  assign link_class    = e2_class;
  assign link_old_tail = e2_old_tail;
  assign link_slot     = e2_slot;

  logic [63:0] link_read_data;
  logic [63:0] link_write_data;
  logic [63:0] link_write_mask;

  assign link_write_data = 64'(e2_slot) << {e2_old_tail[1:0], 4'd0};
  assign link_write_mask = 64'h1FF << {e2_old_tail[1:0], 4'd0};

  txarb_rf_1r1w u_link_table (
    .clk           (clk),
    .read_enable   (link_read_valid),
    .read_address  (link_read_slot[8:2]),
    .read_data     (link_read_data),
    .write_enable  (e2_valid),
    .write_address (e2_old_tail[8:2]),
    .write_data    (link_write_data),
    .write_mask    (link_write_mask)
  );

  // Previous link write, which a read in the same cycle could not see
  logic       previous_link_valid;
  logic [8:0] previous_link_old_tail;
  logic [8:0] previous_link_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_link_valid <= 1'b0;
    end else begin
      previous_link_valid <= e2_valid;
    end
  end

  always_ff @(posedge clk) begin
    previous_link_old_tail <= e2_old_tail;
    previous_link_slot     <= e2_slot;
  end

  // ==========================================================================
  // L: successor of the slot read in I
  // ==========================================================================

  logic       l_valid;
  logic [8:0] l_slot;
  logic [8:0] l_read_next;
  logic       l_link_now;
  logic       l_link_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l_valid <= 1'b0;
    end else begin
      l_valid <= link_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    l_slot <= link_read_slot;
  end

  assign l_read_next     = 9'(link_read_data >> {l_slot[1:0], 4'd0});
  assign l_link_now      = e2_valid && e2_old_tail == l_slot;
  assign l_link_previous = previous_link_valid && previous_link_old_tail == l_slot;

  always_comb begin
    lt_next_valid = l_valid && (has_next[l_slot] || l_link_now);
    if (l_link_now) begin
      lt_next_slot = e2_slot;
    end else if (l_link_previous) begin
      lt_next_slot = previous_link_slot;
    end else begin
      lt_next_slot = l_read_next;
    end
  end

  // ==========================================================================
  // A: successor of a dequeued slot
  // ==========================================================================

  // An enqueue still in E0 to E2 comes before a dequeue of the last TLP. The
  // tests against the has-next bit, the link write and E1 are made for the
  // item in A1 and registered, because they see the same stages one cycle
  // earlier. Only the enqueue in E0 is compared in A2.
  logic       a1_has_next;
  logic       a1_link_hit;
  logic       a1_e0_hit;
  logic       a_has_next_q;
  logic       a_early_hit_q;
  logic [8:0] a_early_slot_q;
  logic       a_e0_hit;

  assign a1_has_next = (has_next[a1_slot] && !(enq_valid && enq_slot == a1_slot)) || (e2_valid && e2_old_tail == a1_slot);
  assign a1_link_hit = e1_valid && e1_old_tail == a1_slot;
  assign a1_e0_hit   = enq_valid && !e0_empty && enq_func == a1_func && enq_class == a1_class;

  always_ff @(posedge clk) begin
    a_has_next_q   <= a1_has_next;
    a_early_hit_q  <= a1_link_hit || a1_e0_hit;
    a_early_slot_q <= a1_link_hit ? e1_slot : enq_slot;
  end

  assign a_e0_hit = enq_valid && enq_func == a_func && enq_class == a_class;

  always_comb begin
    succ_valid = a_has_next_q || a_early_hit_q || a_e0_hit;
    if (a_has_next_q) begin
      succ_slot = a_next;
    end else if (a_early_hit_q) begin
      succ_slot = a_early_slot_q;
    end else begin
      succ_slot = enq_slot;
    end
  end

  // Looked up for the load in A1 and registered by the engines
  logic a1_dequeue_hit;

  assign a1_dequeue_hit   = dequeue_write_valid && dequeue_write_func == a1_func && dequeue_write_class == CLASS_P;
  assign a_posted_waiting = a1_dequeue_hit ? dequeue_write_value : nonempty[a1_func][CLASS_P];

  // ==========================================================================
  // State updates
  // ==========================================================================

  logic a_dequeue;

  assign a_dequeue = a_valid && a_commit;

  // An enqueue of the queue in the dequeue cycle makes the successor valid,
  // so the delayed write never clears a bit set in that cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dequeue_write_valid <= 1'b0;
    end else begin
      dequeue_write_valid <= a_dequeue;
    end
  end

  always_ff @(posedge clk) begin
    dequeue_write_func  <= a_func;
    dequeue_write_class <= a_class;
    dequeue_write_value <= succ_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonempty <= '0;
      has_next <= '0;
    end else begin
      if (dequeue_write_valid) begin
        nonempty[dequeue_write_func][dequeue_write_class] <= dequeue_write_value;
      end

      if (enq_valid) begin
        nonempty[enq_func][enq_class] <= 1'b1;
        has_next[enq_slot] <= 1'b0;
      end

      if (e2_valid) begin
        has_next[e2_old_tail] <= 1'b1;
      end
    end
  end

endmodule
