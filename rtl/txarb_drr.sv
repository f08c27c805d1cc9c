// ============================================================================
// txarb_drr.sv : DRR engines, active lists, load start and commit
// ============================================================================

module txarb_drr
  import txarb_pkg::*;
#(
  parameter int WINDOW_DEPTH = 2,
  localparam int ENTRIES = WINDOW_DEPTH + 1,
  localparam int COUNT_BITS = $clog2(ENTRIES + 1)
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // Enqueue in E0
  input  logic                              enq_valid,
  input  logic [7:0]                        enq_func,
  input  logic [1:0]                        enq_class,
  input  logic [8:0]                        enq_slot,
  input  logic                              e0_empty,

  // Link write in E2
  input  logic                              link_valid,
  input  logic [7:0]                        link_func,
  input  logic [1:0]                        link_class,
  input  logic [8:0]                        link_old_tail,
  input  logic [8:0]                        link_slot,

  // Walk read
  output logic                              link_read_valid,
  output logic [8:0]                        link_read_slot,
  input  logic                              lt_next_valid,
  input  logic [8:0]                        lt_next_slot,

  // Dequeue in A2
  output logic                              a_valid,
  output logic                              a_commit,
  output logic [8:0]                        a_slot,
  output logic [7:0]                        a_func,
  output logic [1:0]                        a_class,
  output logic [8:0]                        a_next,
  input  logic                              succ_valid,
  input  logic [8:0]                        succ_slot,
  input  logic                              a_posted_waiting,
  output logic [7:0]                        a1_func,
  output logic [1:0]                        a1_class,
  output logic [8:0]                        a1_slot,

  // Loads from the header and metadata memories
  output logic                              load_valid,
  output logic [8:0]                        load_slot,
  input  logic                              load_yield,
  input  logic [127:0]                      load_header,
  input  logic [33:0]                       load_meta,

  // Class buffers
  output logic                              write_valid,
  output logic [1:0]                        write_pf,
  output logic [1:0]                        write_class,
  output logic [127:0]                      write_header,
  output logic [8:0]                        write_slot,
  output logic [8:0]                        write_first_cell,
  output logic [10:0]                       write_dwords,
  output logic [6:0]                        write_cost,
  output logic [8:0]                        write_credits,
  output logic [5:0]                        write_member,
  output logic [12:0]                       write_arrival,
  output logic                              write_aged,
  input  logic [11:0][COUNT_BITS-1:0]       count,
  input  logic [11:0][2:0]                  recent_picks,
  input  logic [11:0]                       eligible,
  input  logic [3:0]                        pf_spent,
  input  logic                              picked,
  input  logic [3:0][ENTRIES-1:0]           posted_valid,
  input  logic [3:0][ENTRIES-1:0][5:0]      posted_member,
  input  logic [3:0][ENTRIES-1:0][12:0]     posted_arrival,
  input  logic [3:0][ENTRIES-1:0]           posted_aged,
  output logic [3:0][ENTRIES-1:0]           posted_aging,

  // Configuration
  input  logic                              cfg_quantum_valid,
  input  logic [7:0]                        cfg_quantum_func,
  input  logic [9:0]                        cfg_quantum,
  output logic                              cfg_quantum_ready,
  output logic                              sched_init_done
);

  localparam int CONTEXTS     = 6;
  localparam int CONTEXT_BITS = 3;

  // A quantum write that has waited this many cycles goes ahead of the
  // re-appends of its memory, and the PFs of the memory stop popping
  localparam int QUANTUM_AGE_LIMIT = 16;
  localparam int QUANTUM_AGE_BITS  = $clog2(QUANTUM_AGE_LIMIT);

  // An engine that has lost this many load requests in cycles after one
  // without a pick goes ahead of the others until its next grant
  localparam int LOST_LIMIT = 16;
  localparam int LOST_BITS  = $clog2(LOST_LIMIT);

  // Walk states
  localparam logic [1:0] WALK_NONE  = 2'd0;
  localparam logic [1:0] WALK_READY = 2'd1;
  localparam logic [1:0] WALK_NEXT  = 2'd2;
  localparam logic [1:0] WALK_WAIT  = 2'd3;

  // ==========================================================================
  // State types
  // ==========================================================================

  typedef struct packed {
    logic            valid;
    logic [5:0]      member;
    logic [9:0]      quantum;
    logic [10:0]     deficit;
    logic [2:0][8:0] heads;
    logic [2:0]      head_valid;
    logic [2:0]      generation;
    logic [1:0]      inflight;
    logic            done;
    logic            emptied;
    logic            suspended;
    logic            append;
    logic [2:1]      order_wait;
    logic            posted_loaded;
    logic            posted_last_valid;
    logic [12:0]     posted_last;
    logic            posted_fail_valid;
    logic [12:0]     posted_fail;
    logic            posted_head_valid;
    logic [12:0]     posted_head;
  } context_t;

  typedef struct packed {
    logic                    valid;
    logic [CONTEXT_BITS-1:0] context_index;
    logic [2:0][8:0]         walk_slot;
    logic [2:0][1:0] walk_state;
    logic [2:0]      stop;
    logic            quantum_wait;
    logic [2:1]      order_probe;
    logic [1:0]      class_next;
  } front_t;

  typedef struct packed {
    logic [6:0]      count;
    logic [2:0][6:0] class_count;
    logic [5:0]      head;
    logic [5:0]      tail;
    logic [10:0]     tail_deficit;
    logic [2:0][8:0] tail_heads;
    logic [2:0]      tail_head_valid;
    logic [2:1]      tail_order;
    logic [2:1]      head_order;
    logic            head_word_valid;
    logic            head_word_reading;
    drr_word_t       head_word;
    logic [2:1]      second_order;
    logic            second_word_valid;
    logic            second_word_reading;
    drr_word_t       second_word;
  } list_t;

  typedef struct packed {
    logic                    valid;
    logic [1:0]              engine;
    logic [CONTEXT_BITS-1:0] context_index;
  } rewind_t;

  typedef struct packed {
    logic                    valid;
    logic [1:0]              engine;
    logic [CONTEXT_BITS-1:0] context_index;
    logic [1:0]              class_code;
    logic [8:0]              slot;
    logic                    generation;
  } item_t;

  // ==========================================================================
  // State
  // ==========================================================================

  context_t ctx_q [4][CONTEXTS];
  context_t ctx_d [4][CONTEXTS];
  front_t   front_q [4];
  front_t   front_d [4];
  list_t    list_q [4];
  list_t    list_d [4];
  item_t    l_item_q;
  item_t    l_item_d;
  item_t    a1_item_q;
  item_t    a1_item_d;
  item_t    a_item_q;
  item_t    a_item_d;
  rewind_t  rewind_q;
  rewind_t  rewind_d;
  logic [8:0]   a1_next_q;
  logic [8:0]   a_next_q;

  // Load data registered in A1, with the member of the item's context and
  // the part of the order check against the P buffer
  logic [5:0]   a_member_q;
  logic         a_posted_q;
  logic         a_window_block_q;
  logic [127:0] a_header_q;
  logic [8:0]   a_first_cell_q;
  logic [10:0]  a_dwords_q;
  logic [12:0]  a_arrival_q;
  logic         a_slot_aged_q;
  logic         a_ro_q;
  logic [6:0]   a_cost_q;
  logic [8:0]   a_credits_q;

  logic [255:0] active_q;
  logic [255:0] active_d;
  logic [1:0]   engine_next_q;
  logic [1:0]   engine_next_d;
  logic [3:0][LOST_BITS-1:0] lost_count_q;
  logic [3:0]                lost_urgent_q;
  logic [1:0]   append_turn_q;
  logic [1:0]   append_turn_d;
  logic [1:0]   read_turn_q;
  logic [1:0]   read_turn_d;

  // Order in which the contexts of each engine ended their turns. Bit
  // [p][k][j] is set when context j ended its turn before context k.
  logic [3:0][CONTEXTS-1:0][CONTEXTS-1:0] ended_before_q;
  logic [3:0][CONTEXTS-1:0][CONTEXTS-1:0] ended_before_d;

  // Cycles that the quantum write has waited for the DRR write port
  logic [QUANTUM_AGE_BITS-1:0] quantum_age_q;
  logic                        quantum_urgent_q;
  logic         init_done_q;
  logic [6:0]   init_index_q;
  logic [11:0]  draining_q;

  // Enqueue in E1
  logic         enq1_valid_q;
  logic [7:0]   enq1_func_q;
  logic [1:0]   enq1_class_q;

  // Arrival number of the TLP in E0. The ingress numbers TLPs in the order of
  // their enqueues, so counting the enqueues gives the same numbers.
  logic [12:0]  enq_arrival_q;

  // Age marks of the number of the TLP in each slot, old once one block of
  // 2,048 numbers has begun since its enqueue and aged once two have
  logic         block_start_q;
  logic [511:0] slot_old_q;
  logic [511:0] slot_aged_q;

  // DRR memory ports and the words in flight
  logic [1:0]        mem_read_enable;
  logic [1:0][6:0]   mem_read_address;
  logic [1:0][63:0]  mem_read_data;
  logic [1:0]        mem_write_enable;
  logic [1:0][6:0]   mem_write_address;
  logic [1:0][63:0]  mem_write_data;
  logic [1:0][63:0]  mem_write_mask;

  logic [1:0]        read_valid_q;
  logic [1:0]        read_direct_q;
  logic [1:0]        read_upper_q;
  logic [1:0]        read_second_q;
  logic [1:0][CONTEXT_BITS-1:0] read_context_q;
  logic [1:0][6:0]   read_address_q;
  logic [1:0]        write_previous_valid_q;
  logic [1:0][6:0]   write_previous_address_q;
  logic [1:0][63:0]  write_previous_data_q;
  logic [1:0][63:0]  write_previous_mask_q;

  for (genvar m = 0; m < 2; m++) begin : g_memory
    txarb_rf_1r1w u_state (
      .clk           (clk),
      .read_enable   (mem_read_enable[m]),
      .read_address  (mem_read_address[m]),
      .read_data     (mem_read_data[m]),
      .write_enable  (mem_write_enable[m]),
      .write_address (mem_write_address[m]),
      .write_data    (mem_write_data[m]),
      .write_mask    (mem_write_mask[m])
    );
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [63:0] merge_word(input logic [63:0] word, input logic [63:0] data, input logic [63:0] mask);
    return (word & ~mask) | (data & mask);
  endfunction

  function automatic logic [1:0] next_class(input logic [1:0] class_code);
    return (class_code == 2'd2) ? 2'd0 : class_code + 2'd1;
  endfunction

  // The top two bits of counter - number are 2 or 3. Counting up from the
  // number, this first holds 2,049 to 4,096 arrivals after it.
  function automatic logic aged(input logic [12:0] counter, input logic [12:0] number);
    return counter[12] ^ number[12] ^ (number[11] && !counter[11]);
  endfunction

  // ==========================================================================
  // Enqueue in E0
  // ==========================================================================

  logic [1:0] enq_pf;
  logic [5:0] enq_member;
  logic       enq_memory;
  logic       enq_to_empty;
  logic       enq_activate;
  logic       enq_head_set;

  assign enq_pf       = enq_func[1:0];
  assign enq_member   = enq_func[7:2];
  assign enq_memory   = enq_func[0];
  assign enq_to_empty = enq_valid && e0_empty;
  assign enq_activate = enq_to_empty && !active_q[enq_func];
  assign enq_head_set = enq_to_empty && active_q[enq_func];

  // Holder of a function that takes a head set
  logic [CONTEXTS-1:0] enq_in_context;
  logic                enq_in_any_context;
  logic                enq_in_tail;

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      enq_in_context[k] = ctx_q[enq_pf][k].valid && ctx_q[enq_pf][k].member == enq_member;
    end
    enq_in_any_context = |enq_in_context;
    enq_in_tail = list_q[enq_pf].count != '0 && list_q[enq_pf].tail == enq_member;
  end

  // ==========================================================================
  // Per-engine decisions
  // ==========================================================================

  logic [3:0][CONTEXTS-1:0] context_free;
  logic [3:0][CONTEXT_BITS-1:0] free_index;
  logic [3:0]               free_exists;
  logic [3:0][CONTEXTS-1:0] append_wanted;
  logic [3:0][CONTEXT_BITS-1:0] append_index;
  logic [3:0]               append_exists;

  // Finalized functions rejoin the list in the order in which their turns
  // ended. Only the context whose turn ended first among those that are done
  // may be appended, so a later one waits for its loads to arrive.
  logic [3:0][CONTEXTS-1:0] context_ended;
  logic [3:0][CONTEXTS-1:0] context_first;
  logic [3:0][CONTEXTS-1:0] context_done;
  logic [3:0][CONTEXTS-1:0] context_suspended;
  logic [3:0][CONTEXT_BITS-1:0] suspended_index;
  logic [3:0]               suspended_exists;
  logic [3:0]               rewind_here;
  logic [3:0][CONTEXTS-1:0] suspend_now;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      free_index[p]    = '0;
      free_exists[p]   = 1'b0;
      append_index[p]  = '0;
      append_exists[p] = 1'b0;
      for (int k = 0; k < CONTEXTS; k++) begin
        context_done[p][k]      = ctx_q[p][k].valid && ctx_q[p][k].done;
        context_suspended[p][k] = ctx_q[p][k].valid && ctx_q[p][k].suspended;
        context_ended[p][k]     = context_done[p][k] && !ctx_q[p][k].suspended;
      end

      // A rewind makes its context the front again and suspends the front
      // and every unfinalized context whose turn ended after it. The
      // suspended ones take the front again in the order of their turns.
      rewind_here[p]      = rewind_q.valid && rewind_q.engine == 2'(p);
      suspended_index[p]  = '0;
      suspended_exists[p] = 1'b0;
      for (int k = CONTEXTS - 1; k >= 0; k--) begin
        suspend_now[p][k] = rewind_here[p] && ctx_q[p][k].valid && !ctx_q[p][k].append && rewind_q.context_index != CONTEXT_BITS'(k)
                          && ((front_q[p].valid && front_q[p].context_index == CONTEXT_BITS'(k)) || (ctx_q[p][k].done && ended_before_q[p][k][rewind_q.context_index]));
        if (context_suspended[p][k] && (context_suspended[p] & ended_before_q[p][k]) == '0) begin
          suspended_index[p]  = CONTEXT_BITS'(k);
          suspended_exists[p] = 1'b1;
        end
      end
      for (int k = CONTEXTS - 1; k >= 0; k--) begin
        context_free[p][k]  = !ctx_q[p][k].valid;
        context_first[p][k] = (context_ended[p] & ended_before_q[p][k]) == '0;
        append_wanted[p][k] = ctx_q[p][k].valid && ctx_q[p][k].append && context_first[p][k];
        if (context_free[p][k]) begin
          free_index[p]  = CONTEXT_BITS'(k);
          free_exists[p] = 1'b1;
        end
        if (append_wanted[p][k]) begin
          append_index[p]  = CONTEXT_BITS'(k);
          append_exists[p] = 1'b1;
        end
      end
    end
  end

  // An urgent quantum write. It goes ahead of the re-appends, and no pop is
  // made in its memory's PFs, so that the turns that would make further E0
  // writes stop and the port comes free.
  logic [1:0] quantum_first;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      quantum_first[m] = quantum_urgent_q && cfg_quantum_func[0] == 1'(m);
    end
  end

  // Activation straight into an idle front
  logic [3:0] direct;
  logic [3:0] activate_append;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      direct[p] = enq_activate && enq_pf == 2'(p) && !front_q[p].valid && list_q[p].count == '0 && free_exists[p] && !suspended_exists[p] && !rewind_here[p];
      activate_append[p] = enq_activate && enq_pf == 2'(p) && !direct[p];
    end
  end

  // Tail word with the head set of this cycle, which an append may move
  logic [3:0][2:0][8:0] tail_heads_now;
  logic [3:0][2:0]      tail_head_valid_now;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      tail_heads_now[p]      = list_q[p].tail_heads;
      tail_head_valid_now[p] = list_q[p].tail_head_valid;
      if (enq_head_set && !enq_in_any_context && enq_in_tail && enq_pf == 2'(p)) begin
        tail_heads_now[p][enq_class]      = enq_slot;
        tail_head_valid_now[p][enq_class] = 1'b1;
      end
    end
  end

  // A finalized function returns to an idle front, or is appended
  logic [3:0] resume;
  logic [3:0] reappend_request;

  // A finalized function moves in a cycle without an activation of its PF,
  // which would take the idle front or the list tail. A head set in the same
  // cycle is taken along.
  logic [3:0] activate_here;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      activate_here[p] = enq_activate && enq_pf == 2'(p);
      resume[p] = append_exists[p] && !front_q[p].valid && list_q[p].count == '0 && !activate_here[p] && !suspended_exists[p] && !rewind_here[p];
      reappend_request[p] = append_exists[p] && !resume[p] && !activate_here[p];
    end
  end

  // ==========================================================================
  // DRR write port
  // ==========================================================================

  logic [1:0]       e0_write;
  logic [1:0][63:0] e0_write_data;
  logic [1:0][63:0] e0_write_mask;
  logic [1:0][6:0]  e0_write_address;
  logic [1:0]       head_set_write;
  logic [1:0]       append_write;
  logic [3:0]       reappend_write;
  logic [3:0]       reappend_now;
  logic [1:0]       quantum_write;
  logic [1:0]       write_init;
  logic [1:0]       write_e0;
  logic [1:0]       write_reappend;
  logic [1:0][1:0][63:0] reappend_word;

  drr_word_t enq_word;

  always_comb begin
    enq_word = '0;
    enq_word.heads[enq_class] = enq_slot;
    enq_word.head_valid[enq_class] = 1'b1;
  end

  // Old tail word written at an append
  function automatic logic [63:0] tail_word(input logic [2:1] order, input logic [2:0] head_valid, input logic [2:0][8:0] heads, input logic [5:0] link, input logic [10:0] deficit);
    return {5'd0, order, head_valid, heads, link, deficit, 10'd0};
  endfunction

  // Fields that an append writes: the state and the order probe flags of
  // the NP and CPL classes, bits 58 and 57
  localparam logic [63:0] MASK_LIST = MASK_STATE | 64'h0600_0000_0000_0000;

  localparam logic [63:0] INIT_WORD = 64'(QUANTUM_DEFAULT);

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      // A head set needs an active function and an activation an inactive
      // one, so at most one of the two writes
      head_set_write[m] = enq_memory == 1'(m) && enq_head_set && !enq_in_any_context && !enq_in_tail;
      append_write[m]   = enq_memory == 1'(m) && activate_append[enq_pf] && list_q[enq_pf].count != '0;
      e0_write[m]         = head_set_write[m] || append_write[m];
      e0_write_data[m]    = (64'(enq_word) & {64{head_set_write[m]}})
                          | (tail_word(list_q[enq_pf].tail_order, list_q[enq_pf].tail_head_valid, list_q[enq_pf].tail_heads, enq_member, list_q[enq_pf].tail_deficit) & {64{append_write[m]}});
      e0_write_mask[m]    = (head_mask(enq_class) & {64{head_set_write[m]}}) | (MASK_LIST & {64{append_write[m]}});
      e0_write_address[m] = head_set_write[m] ? enq_func[7:1] : {list_q[enq_pf].tail, enq_pf[1]};
    end

    // Re-appends take the port that E0 leaves, the two PFs of a memory in
    // turn, unless a quantum write of the memory has waited too long
    for (int p = 0; p < 4; p++) begin
      reappend_write[p] = reappend_request[p] && list_q[p].count != '0 && !e0_write[p % 2] && !quantum_first[p % 2];
      reappend_write[p] = reappend_write[p] && !(reappend_request[p ^ 2] && list_q[p ^ 2].count != '0 && append_turn_q[p % 2] != 1'(p / 2));
      reappend_now[p]   = reappend_request[p] && (list_q[p].count == '0 || reappend_write[p]);
    end

    for (int m = 0; m < 2; m++) begin
      quantum_write[m] = cfg_quantum_valid && init_done_q && cfg_quantum_func[0] == 1'(m) && !e0_write[m] && !reappend_write[m] && !reappend_write[m + 2];
    end
    cfg_quantum_ready = quantum_write[cfg_quantum_func[0]];

    // The writers of a memory exclude each other, so the port is an AND-OR
    // of their words
    for (int m = 0; m < 2; m++) begin
      write_init[m]     = !init_done_q;
      write_e0[m]       = init_done_q && e0_write[m];
      write_reappend[m] = reappend_write[m] || reappend_write[m + 2];
      for (int h = 0; h < 2; h++) begin
        reappend_word[m][h] = tail_word(list_q[m + 2 * h].tail_order, tail_head_valid_now[m + 2 * h], tail_heads_now[m + 2 * h], ctx_q[m + 2 * h][append_index[m + 2 * h]].member, list_q[m + 2 * h].tail_deficit);
      end
      mem_write_enable[m]  = write_init[m] || write_e0[m] || write_reappend[m] || quantum_write[m];
      mem_write_address[m] = (init_index_q & {7{write_init[m]}})
                           | (e0_write_address[m] & {7{write_e0[m]}})
                           | ({list_q[m].tail, 1'b0} & {7{reappend_write[m]}})
                           | ({list_q[m + 2].tail, 1'b1} & {7{reappend_write[m + 2]}})
                           | (cfg_quantum_func[7:1] & {7{quantum_write[m]}});
      mem_write_data[m]    = (INIT_WORD & {64{write_init[m]}})
                           | (e0_write_data[m] & {64{write_e0[m]}})
                           | (reappend_word[m][0] & {64{reappend_write[m]}})
                           | (reappend_word[m][1] & {64{reappend_write[m + 2]}})
                           | (64'(cfg_quantum) & {64{quantum_write[m]}});
      mem_write_mask[m]    = {64{write_init[m]}}
                           | (e0_write_mask[m] & {64{write_e0[m]}})
                           | (MASK_LIST & {64{write_reappend[m]}})
                           | (MASK_QUANTUM & {64{quantum_write[m]}});
    end
  end

  // ==========================================================================
  // DRR read data with the writes it could not see
  // ==========================================================================

  // The pop takes the word merged with the previous cycle's write only. A
  // write of the same cycle to a word being popped is merged explicitly (head
  // set, quantum), or cannot occur (an append to a list of one blocks the pop).
  drr_word_t [1:0] read_word;
  drr_word_t [1:0] read_word_written;
  logic [1:0][2:1] read_order;
  logic [1:0][2:1] read_order_written;
  logic [1:0][5:0] write_hit;
  logic [5:0][63:0] written;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic [63:0] word;
      word = mem_read_data[m];
      if (write_previous_valid_q[m] && write_previous_address_q[m] == read_address_q[m]) begin
        word = merge_word(word, write_previous_data_q[m], write_previous_mask_q[m]);
      end
      read_word[m]  = drr_word_t'(word[56:0]);
      read_order[m] = word[58:57];

      // The write of this cycle is merged for each writer, whose address is
      // known early, so that the late write enables only select the result
      write_hit[m][0] = write_init[m] && init_index_q == read_address_q[m];
      write_hit[m][1] = init_done_q && head_set_write[m] && enq_func[7:1] == read_address_q[m];
      write_hit[m][2] = init_done_q && append_write[m] && {list_q[enq_pf].tail, enq_pf[1]} == read_address_q[m];
      write_hit[m][3] = reappend_write[m] && {list_q[m].tail, 1'b0} == read_address_q[m];
      write_hit[m][4] = reappend_write[m + 2] && {list_q[m + 2].tail, 1'b1} == read_address_q[m];
      write_hit[m][5] = quantum_write[m] && cfg_quantum_func[7:1] == read_address_q[m];
      written[0] = INIT_WORD;
      written[1] = merge_word(word, 64'(enq_word), head_mask(enq_class));
      written[2] = merge_word(word, tail_word(list_q[enq_pf].tail_order, list_q[enq_pf].tail_head_valid, list_q[enq_pf].tail_heads, enq_member, list_q[enq_pf].tail_deficit), MASK_LIST);
      written[3] = merge_word(word, reappend_word[m][0], MASK_LIST);
      written[4] = merge_word(word, reappend_word[m][1], MASK_LIST);
      written[5] = merge_word(word, 64'(cfg_quantum), MASK_QUANTUM);
      word = word & {64{write_hit[m] == '0}};
      for (int w = 0; w < 6; w++) begin
        word |= written[w] & {64{write_hit[m][w]}};
      end
      read_word_written[m]  = drr_word_t'(word[56:0]);
      read_order_written[m] = word[58:57];
    end
  end

  logic [3:0] list_word_arriving;
  logic [3:0] second_word_arriving;
  logic [3:0] direct_word_arriving;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      list_word_arriving[p]   = read_valid_q[p % 2] && !read_direct_q[p % 2] && read_upper_q[p % 2] == 1'(p / 2) && !read_second_q[p % 2];
      second_word_arriving[p] = read_valid_q[p % 2] && !read_direct_q[p % 2] && read_upper_q[p % 2] == 1'(p / 2) && read_second_q[p % 2];
      direct_word_arriving[p] = read_valid_q[p % 2] && read_direct_q[p % 2] && read_upper_q[p % 2] == 1'(p / 2);
    end
  end

  // ==========================================================================
  // Loads: one per cycle over the four engines
  // ==========================================================================

  logic [3:0][2:0]      have;
  logic [3:0][2:0][8:0] slot_now;
  logic [3:0][2:0]      room;
  logic [3:0][2:0][2:0] picks_expected;
  logic [3:0][2:0][1:0] loads;
  logic [3:0][2:0][2:0] in_flight;
  logic [3:0][2:0]      probe;
  logic [3:0][2:0]      loadable;
  logic [3:0][2:0]      loadable_ahead;
  logic [3:0][2:0]      walk_dropped;
  logic [3:0][2:0]      waiting;
  logic [3:0][2:0]      waiting_ahead;
  logic [3:0][2:0]      walk_next;
  logic [3:0][7:0]      front_func;
  logic [3:0][2:0]      head_coming;
  logic [3:0][2:0]      linking_ahead;
  logic [3:0][2:0]      linking;
  logic [3:0]           request_linked;
  logic [3:0]           request_unlinked;
  logic [3:0]           stuck_linked;
  logic [3:0]           stuck_unlinked;
  logic [3:0][CONTEXTS-1:0] front_select;
  logic [3:0][CONTEXTS-1:0] context_left;
  logic [3:0][CONTEXTS-1:0][1:0] dead;
  logic [3:0][CONTEXTS-1:0][1:0] live;
  logic [3:0][CONTEXTS-1:0] context_spent;
  logic [3:0][CONTEXTS-1:0] context_posted;
  logic [3:0]           front_posted_loaded;
  logic [3:0]           deficit_left;
  logic [3:0]           posted_own;
  logic [3:0]           posted_next;
  logic [3:0][2:0]      blocked;
  logic [3:0]           list_idle;
  logic [3:0][CONTEXTS-1:0] context_busy;
  logic [3:0][CONTEXTS-1:0] solo;
  logic [3:0]           alone;
  logic [3:0]           request;
  logic [3:0][1:0]      load_class_of;
  logic [3:0][2:0]      load_select;
  logic [3:0][2:1]      order_first;
  logic [3:0][2:1]      order_held;
  logic [3:0][2:0][1:0] class_order;
  logic [3:0]           grant;
  logic [1:0]           grant_engine;
  logic                 load_direct;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      // Every TLP costs at least one beat, so loads stop when the deficit is
      // used up by the live loads in flight. Loads that a fail has killed
      // still count in flight until they arrive, but cover no deficit. The
      // tests on the front's context are made on every context and then
      // selected.
      front_posted_loaded[p] = 1'b0;
      for (int k = 0; k < CONTEXTS; k++) begin
        dead[p][k] = 2'(l_item_q.valid && l_item_q.engine == 2'(p) && l_item_q.context_index == CONTEXT_BITS'(k)
                        && l_item_q.generation != ctx_q[p][k].generation[l_item_q.class_code])
                   + 2'(a1_item_q.valid && a1_item_q.engine == 2'(p) && a1_item_q.context_index == CONTEXT_BITS'(k)
                        && a1_item_q.generation != ctx_q[p][k].generation[a1_item_q.class_code])
                   + 2'(a_item_q.valid && a_item_q.engine == 2'(p) && a_item_q.context_index == CONTEXT_BITS'(k)
                        && a_item_q.generation != ctx_q[p][k].generation[a_item_q.class_code]);
        live[p][k] = ctx_q[p][k].inflight - dead[p][k];
        front_select[p][k]   = front_q[p].context_index == CONTEXT_BITS'(k);
        context_left[p][k]   = ctx_q[p][k].deficit[10:2] != '0 || ctx_q[p][k].deficit[1:0] > live[p][k];
        context_spent[p][k]  = ctx_q[p][k].deficit == '0;
        context_posted[p][k] = 1'b0;
        for (int e = 0; e < ENTRIES; e++) begin
          if (posted_valid[p][e] && posted_member[p][e] == ctx_q[p][k].member) begin
            context_posted[p][k] = 1'b1;
          end
        end
        front_posted_loaded[p] |= front_select[p][k] && ctx_q[p][k].posted_loaded;
      end
      front_func[p] = {ctx_q[p][front_q[p].context_index].member, 2'(p)};

      // A function is alone on its PF when every other function of the PF,
      // on the list or held by the engine, can take nothing: each of its
      // queues is empty or of a class whose window is full behind a head
      // without credits. It then takes its TLPs without the deficit.
      list_idle[p] = 1'b1;
      for (int c = 0; c < 3; c++) begin
        blocked[p][c] = int'(count[3 * p + c]) == ENTRIES && !draining_q[3 * p + c];
        if (list_q[p].class_count[c] != '0 && !blocked[p][c]) begin
          list_idle[p] = 1'b0;
        end
      end
      for (int k = 0; k < CONTEXTS; k++) begin
        context_busy[p][k] = ctx_q[p][k].valid && (ctx_q[p][k].head_valid & ~blocked[p]) != '0;
      end
      for (int k = 0; k < CONTEXTS; k++) begin
        solo[p][k] = list_idle[p] && (context_busy[p] & ~(CONTEXTS'(1) << k)) == '0;
      end
      alone[p] = front_q[p].valid && solo[p][front_q[p].context_index];

      deficit_left[p] = |(front_select[p] & context_left[p]) || front_q[p].quantum_wait || alone[p];

      // A P of the function in flight, or in a P window that is draining,
      // holds back its NP and CPL loads, which would fail the order check
      // until that P is sent. A P window without credits does not, so that a
      // relaxed completion can still pass.
      posted_own[p]  = (l_item_q.valid && l_item_q.engine == 2'(p) && l_item_q.context_index == front_q[p].context_index && l_item_q.class_code == CLASS_P)
                    || (a1_item_q.valid && a1_item_q.engine == 2'(p) && a1_item_q.context_index == front_q[p].context_index && a1_item_q.class_code == CLASS_P)
                    || (a_item_q.valid && a_item_q.engine == 2'(p) && a_item_q.context_index == front_q[p].context_index && a_item_q.class_code == CLASS_P)
                    || (draining_q[3 * p] && |(front_select[p] & context_posted[p]));
      posted_next[p] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (posted_valid[p][e] && posted_member[p][e] == list_q[p].head && draining_q[3 * p]) begin
          posted_next[p] = 1'b1;
        end
      end

      for (int c = 0; c < 3; c++) begin
        // Loads in flight count against the buffer, less what the pick has
        // been taking recently
        in_flight[p][c][0] = l_item_q.valid && l_item_q.engine == 2'(p) && l_item_q.class_code == 2'(c);
        in_flight[p][c][1] = a1_item_q.valid && a1_item_q.engine == 2'(p) && a1_item_q.class_code == 2'(c);
        in_flight[p][c][2] = a_item_q.valid && a_item_q.engine == 2'(p) && a_item_q.class_code == 2'(c);
        loads[p][c] = 2'(in_flight[p][c][0]) + 2'(in_flight[p][c][1]) + 2'(in_flight[p][c][2]);

        // Room for each number of loads in flight, selected by that number.
        // A buffer that is not full, or whose head can be sent while heads
        // are being picked, is taken to be picked from the next cycles on
        // while the PF has beats left in its round, so that the first loads
        // of a turn need not wait for picks. A full buffer whose head lacks
        // credits takes no more. Nor does a full buffer while egress stops
        // the picks, whose loads would fail and be made again in every
        // cycle, taking the slot bank that ingress needs.
        picks_expected[p][c] = recent_picks[3 * p + c];
        if (!pf_spent[p] && (int'(count[3 * p + c]) < ENTRIES || (draining_q[3 * p + c] && picked)) && recent_picks[3 * p + c] < 3'd3) begin
          picks_expected[p][c] = 3'd3;
        end
        room[p][c] = 1'b0;
        for (int n = 0; n < 4; n++) begin
          room[p][c] |= loads[p][c] == 2'(n) && int'(count[3 * p + c]) + n < ENTRIES + int'(picks_expected[p][c]);
        end
        // Only the walk of the load in L can be in NEXT, so the successor
        // found in L is its own. It arrives late and is applied last.
        walk_dropped[p][c] = front_q[p].walk_state[c] == WALK_NEXT && !lt_next_valid;
        have[p][c] = front_q[p].walk_state[c] == WALK_READY || (front_q[p].walk_state[c] == WALK_NEXT && lt_next_valid);
        slot_now[p][c] = (front_q[p].walk_state[c] == WALK_NEXT) ? lt_next_slot : front_q[p].walk_slot[c];
        probe[p][c] = c == 0 && !front_posted_loaded[p];
        loadable_ahead[p][c] = init_done_q && front_q[p].valid && (front_q[p].walk_state[c] == WALK_READY || front_q[p].walk_state[c] == WALK_NEXT)
                             && !front_q[p].stop[c] && (room[p][c] || probe[p][c]) && deficit_left[p] && (c == 0 || !posted_own[p] || front_q[p].order_probe[c]);
        loadable[p][c] = loadable_ahead[p][c] && !walk_dropped[p][c];

        // An NP or CPL class that only a P of the function holds back is
        // loaded first in the function's next turn, whatever P it then has
        // in flight, so that a stream of later posted TLPs cannot hold it
        if (c != 0) begin
          order_held[p][c] = init_done_q && front_q[p].valid && (front_q[p].walk_state[c] == WALK_READY || front_q[p].walk_state[c] == WALK_NEXT)
                           && !front_q[p].stop[c] && room[p][c] && deficit_left[p] && posted_own[p] && !front_q[p].order_probe[c];
        end

        // A buffer without room keeps the turn while its head can be picked or
        // loads of it are still in flight
        walk_next[p][c]      = front_q[p].walk_state[c] == WALK_NEXT;
        waiting_ahead[p][c]  = front_q[p].valid && (front_q[p].walk_state[c] == WALK_READY || walk_next[p][c]) && !front_q[p].stop[c] && !room[p][c] && deficit_left[p] && (draining_q[3 * p + c] || in_flight[p][c] != '0);
        waiting[p][c]        = waiting_ahead[p][c] && !walk_dropped[p][c];

        // A queue whose next TLP is between E0 and its link write keeps the
        // turn until the walk has it, since the turn may end with its
        // deficit only on a head that cannot be taken
        head_coming[p][c]   = (enq_valid && enq_pf == 2'(p) && |(enq_in_context & front_select[p]) && enq_class == 2'(c))
                            || (enq1_valid_q && enq1_func_q == front_func[p] && enq1_class_q == 2'(c))
                            || (link_valid && link_func == front_func[p] && link_class == 2'(c));
        linking_ahead[p][c] = front_q[p].valid && front_q[p].walk_state[c] != WALK_READY && head_coming[p][c] && deficit_left[p];
        linking[p][c]       = linking_ahead[p][c] && !(walk_next[p][c] && lt_next_valid);
      end

      // The successor valid of L arrives late, so the request and the stuck
      // test are formed for both of its values and selected by it
      request_linked[p]   = |loadable_ahead[p];
      request_unlinked[p] = |(loadable_ahead[p] & ~walk_next[p]);
      request[p]          = lt_next_valid ? request_linked[p] : request_unlinked[p];
      stuck_linked[p]     = front_q[p].valid && !request_linked[p] && waiting_ahead[p] == '0 && (linking_ahead[p] & ~walk_next[p]) == '0;
      stuck_unlinked[p]   = front_q[p].valid && !request_unlinked[p] && (waiting_ahead[p] & ~walk_next[p]) == '0 && linking_ahead[p] == '0;

      // The P probe first, so that the number of the P head is known before
      // any NP or CPL of the function is checked, then an NP or CPL class
      // held in the function's last turn, then P and the other classes in
      // turn
      class_order[p][0] = front_q[p].class_next;
      class_order[p][1] = next_class(front_q[p].class_next);
      class_order[p][2] = next_class(next_class(front_q[p].class_next));
      order_first[p][1] = loadable[p][1] && front_q[p].order_probe[1];
      order_first[p][2] = loadable[p][2] && front_q[p].order_probe[2];
      load_select[p] = '0;
      if (loadable[p][0] && probe[p][0]) begin
        load_select[p][0] = 1'b1;
      end else if (order_first[p] != '0) begin
        load_select[p][1] = order_first[p][1] && !(order_first[p][2] && front_q[p].class_next == CLASS_CPL);
        load_select[p][2] = !load_select[p][1];
      end else if (loadable[p][0]) begin
        load_select[p][0] = 1'b1;
      end else if (loadable[p][class_order[p][0]]) begin
        load_select[p][class_order[p][0]] = 1'b1;
      end else if (loadable[p][class_order[p][1]]) begin
        load_select[p][class_order[p][1]] = 1'b1;
      end else begin
        load_select[p][class_order[p][2]] = 1'b1;
      end
      load_class_of[p] = load_select[p][2] ? CLASS_CPL : (load_select[p][1] ? CLASS_NP : CLASS_P);
    end

  end

  assign load_valid = l_item_q.valid;
  assign load_slot  = l_item_q.slot;

  // ==========================================================================
  // Age of the arrival numbers
  // ==========================================================================

  // A P number counts as older than every TLP that it meets once two blocks
  // of 2,048 numbers have begun since its enqueue, before a compare modulo
  // 8192 can go wrong. The slot marks cover a wait in the queue of any
  // length, and aged() covers the cycles by which they lag the count in E0.
  logic arrival_aged;

  assign arrival_aged = a_slot_aged_q || aged(enq_arrival_q, a_arrival_q);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        posted_aging[p][e] = aged(enq_arrival_q, posted_arrival[p][e]);
      end
    end
  end

  // ==========================================================================
  // A1: part of the order check
  // ==========================================================================

  // A P of the same context committing in A2 in this cycle is not yet in the
  // buffer, so its arrival number is checked here too. The non-empty bit of
  // the function's P queue is also read here: a change before A2 can only
  // add a younger P, or remove one, which at worst delays the TLP.
  logic [5:0]  a1_member;
  logic [12:0] a1_arrival;
  logic        a1_window_block;

  assign a1_func  = {a1_member, a1_item_q.engine};
  assign a1_class = a1_item_q.class_code;
  assign a1_slot  = a1_item_q.slot;

  always_comb begin
    a1_member  = ctx_q[a1_item_q.engine][a1_item_q.context_index].member;
    a1_arrival = load_meta[META_ARRIVAL +: 13];
    a1_window_block = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (posted_valid[a1_item_q.engine][e] && posted_member[a1_item_q.engine][e] == a1_member && (posted_aged[a1_item_q.engine][e] || older(posted_arrival[a1_item_q.engine][e], a1_arrival))) begin
        a1_window_block = 1'b1;
      end
    end
    if (a_item_q.valid && a_item_q.engine == a1_item_q.engine && a_item_q.context_index == a1_item_q.context_index && a_item_q.class_code == CLASS_P && (arrival_aged || older(a_arrival_q, a1_arrival))) begin
      a1_window_block = 1'b1;
    end
  end

  // ==========================================================================
  // A: commit or fail of the arriving TLP
  // ==========================================================================

  logic [1:0]  arriving_engine;
  logic [CONTEXT_BITS-1:0] arriving_context;
  logic [1:0]  arriving_class;
  logic [5:0]  arriving_member;
  logic [10:0] arrival_dwords;
  logic [12:0] arrival_number;
  logic        arrival_ro;
  logic [6:0]  arrival_cost;
  logic [8:0]  arrival_credits;
  logic [10:0] deficit_in;
  logic        killed;
  logic        cost_covered;
  logic        deficit_ok;
  logic        order_needed;
  logic        window_block;
  logic        queue_block;
  logic        room_ok;
  logic        commit;
  logic        fail;
  logic        refused;

  assign arriving_engine  = a_item_q.engine;
  assign arriving_context = a_item_q.context_index;
  assign arriving_class   = a_item_q.class_code;
  assign arriving_member  = a_member_q;

  always_comb begin
    arrival_dwords   = a_dwords_q;
    arrival_number   = a_arrival_q;
    arrival_ro       = a_ro_q;
    arrival_cost     = a_cost_q;
    arrival_credits  = a_credits_q;
    deficit_in       = ctx_q[arriving_engine][arriving_context].deficit;

    // The tests on the item's context are made on every context and then
    // selected by the one-hot context of the item
    killed       = 1'b0;
    cost_covered = 1'b0;
    deficit_ok   = 1'b0;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < CONTEXTS; k++) begin
        logic arriving_here;
        arriving_here = arriving_engine == 2'(p) && arriving_context == CONTEXT_BITS'(k);
        killed       |= arriving_here && a_item_q.generation != ctx_q[p][k].generation[arriving_class];
        cost_covered |= arriving_here && 11'(arrival_cost) <= ctx_q[p][k].deficit;
        deficit_ok   |= arriving_here && (11'(arrival_cost) <= ctx_q[p][k].deficit || solo[p][k]);
      end
    end
    order_needed = arriving_class == CLASS_NP || (arriving_class == CLASS_CPL && !arrival_ro);

    window_block = a_window_block_q;

    // An unloaded posted head counts as older
    if (ctx_q[arriving_engine][arriving_context].posted_fail_valid) begin
      queue_block = a_posted_q && older(ctx_q[arriving_engine][arriving_context].posted_fail, arrival_number);
    end else if (ctx_q[arriving_engine][arriving_context].posted_head_valid) begin
      queue_block = a_posted_q && older(ctx_q[arriving_engine][arriving_context].posted_head, arrival_number);
    end else begin
      queue_block = a_posted_q && !(ctx_q[arriving_engine][arriving_context].posted_last_valid && older(arrival_number, ctx_q[arriving_engine][arriving_context].posted_last));
    end

    room_ok = int'(count[3 * arriving_engine + arriving_class]) < ENTRIES;
    killed |= rewind_here[a_item_q.engine];
    commit  = a_item_q.valid && !killed && deficit_ok && !(order_needed && (window_block || queue_block)) && room_ok;
    fail    = a_item_q.valid && !killed && !commit;

    // Deficit or order ends the turn of the class. A full buffer only
    // rewinds.
    refused = fail && (!deficit_ok || (order_needed && (window_block || queue_block)));
  end

  assign a_valid  = a_item_q.valid && !rewind_here[a_item_q.engine];
  assign a_commit = commit;
  assign a_slot   = a_item_q.slot;
  assign a_func   = {arriving_member, a_item_q.engine};
  assign a_class  = a_item_q.class_code;
  assign a_next   = a_next_q;

  assign write_valid      = commit;
  assign write_pf         = a_item_q.engine;
  assign write_class      = a_item_q.class_code;
  assign write_header     = a_header_q;
  assign write_slot       = a_item_q.slot;
  assign write_first_cell = a_first_cell_q;
  assign write_dwords     = arrival_dwords;
  assign write_cost       = arrival_cost;
  assign write_credits    = arrival_credits;
  assign write_member     = arriving_member;
  assign write_arrival    = arrival_number;
  assign write_aged       = arrival_aged;

  // ==========================================================================
  // Front: leave, pop, renew
  // ==========================================================================

  logic [3:0]      stuck;
  logic [3:0]      exhausted;
  logic [3:0]      renewable;
  logic [3:0]      pop_ready;
  logic [3:0]      do_pop;
  logic [3:0]      do_renew;
  logic [3:0]      do_idle;
  logic [3:0]      do_wake;
  logic [3:0]      lone_turn;
  logic [3:0]      append_here;
  drr_word_t [3:0] pop_source;
  logic [3:0][2:1] pop_order;
  logic [3:0]      pop_quantum_written;

  always_comb begin
    for (int p = 0; p < 4; p++) begin

      // A front leaves in the cycle in which it finds nothing to load and no
      // class waiting, and the next function loads in that cycle. A front
      // that made its last load thus leaves one cycle later, at no cost.
      stuck[p]     = lt_next_valid ? stuck_linked[p] : stuck_unlinked[p];
      exhausted[p] = have[p] == '0;
      renewable[p] = |(have[p] & (room[p] | probe[p]));

      append_here[p] = activate_append[p] || reappend_now[p];
      pop_ready[p]   = init_done_q && !suspended_exists[p] && !rewind_here[p] && !quantum_first[p % 2] && list_q[p].count != '0 && (list_q[p].head_word_valid || list_word_arriving[p]) && free_exists[p];

      do_wake[p]  = (!front_q[p].valid || stuck[p]) && suspended_exists[p] && !rewind_here[p];
      do_pop[p]   = (!front_q[p].valid || stuck[p]) && pop_ready[p];
      do_renew[p] = stuck[p] && !do_pop[p] && !do_wake[p] && !rewind_here[p] && alone[p] && renewable[p];
      do_idle[p]  = stuck[p] && !do_pop[p] && !do_wake[p] && !rewind_here[p] && !do_renew[p] && exhausted[p];

      lone_turn[p] = alone[p] && !stuck[p] && !rewind_here[p] && (front_select[p] & context_spent[p]) != '0
                   && !(a_item_q.valid && a_item_q.engine == 2'(p) && a_item_q.context_index == front_q[p].context_index);

      // Word of the function taken off the list
      pop_source[p] = list_q[p].head_word_valid ? list_q[p].head_word : read_word[p % 2];
      pop_order[p]  = list_q[p].head_word_valid ? list_q[p].head_order : read_order[p % 2];
      if (list_q[p].count == 7'd1) begin
        pop_order[p]             = list_q[p].tail_order;
        pop_source[p].deficit    = list_q[p].tail_deficit;
        pop_source[p].heads      = list_q[p].tail_heads;
        pop_source[p].head_valid = list_q[p].tail_head_valid;
      end
      if (enq_head_set && enq_pf == 2'(p) && enq_member == list_q[p].head) begin
        pop_source[p].heads[enq_class]      = enq_slot;
        pop_source[p].head_valid[enq_class] = 1'b1;
      end
      pop_quantum_written[p] = quantum_write[p % 2] && cfg_quantum_func == {list_q[p].head, 2'(p)};
      if (pop_quantum_written[p]) begin
        pop_source[p].quantum = cfg_quantum;
      end
    end
  end

  // Second word with the head set and quantum write of this cycle, which a
  // pop moves into the head word. Arriving data has them merged already.
  drr_word_t [3:0] second_now;
  logic [3:0][2:1] second_now_order;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      second_now[p]       = list_q[p].second_word_valid ? list_q[p].second_word : read_word_written[p % 2];
      second_now_order[p] = list_q[p].second_word_valid ? list_q[p].second_order : read_order_written[p % 2];
      if (list_q[p].second_word_valid && enq_head_set && !enq_in_any_context && !enq_in_tail && enq_pf == 2'(p) && enq_member == list_q[p].head_word.link) begin
        second_now[p].heads[enq_class]      = enq_slot;
        second_now[p].head_valid[enq_class] = 1'b1;
      end
      if (list_q[p].second_word_valid && cfg_quantum_ready && cfg_quantum_func == {list_q[p].head_word.link, 2'(p)}) begin
        second_now[p].quantum = cfg_quantum;
      end
    end
  end

  // Deficit of the popped function with either quantum. The quantum write
  // of the cycle is decided late, so it selects between the two sums.
  logic [3:0][10:0] pop_deficit_stored;
  logic [3:0][10:0] pop_deficit_written;
  logic [3:0][10:0] pop_deficit;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [10:0] deficit;
      logic [9:0]  quantum;
      deficit = list_q[p].head_word_valid ? list_q[p].head_word.deficit : read_word[p % 2].deficit;
      quantum = list_q[p].head_word_valid ? list_q[p].head_word.quantum : read_word[p % 2].quantum;
      if (list_q[p].count == 7'd1) begin
        deficit = list_q[p].tail_deficit;
      end
      pop_deficit_stored[p]  = add_quantum(deficit, quantum);
      pop_deficit_written[p] = add_quantum(deficit, cfg_quantum);
      pop_deficit[p]         = pop_quantum_written[p] ? pop_deficit_written[p] : pop_deficit_stored[p];
    end
  end

  // ==========================================================================
  // Load grant
  // ==========================================================================

  // A front that finds nothing to load hands the cycle to the next function
  // of its list, whose first load is made in the cycle of its pop. Its class
  // and slot come from the head word and tail word flops, and the enqueue
  // lookups are kept out by refusing any enqueue of the PF with a list of one.
  logic [3:0][2:0][8:0] next_heads;
  logic [3:0][2:0]      next_head_valid;
  logic [3:0][2:1]      next_order;
  logic [3:0][1:0]      next_class_of;
  logic [3:0]           next_ready;
  logic [3:0]           request_all;
  logic [3:0]           request_preferred;
  logic [3:0]           preferred;
  logic [3:0][3:0]      ahead;
  logic [3:0][8:0]      engine_slot;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      next_heads[p]      = (list_q[p].count == 7'd1) ? list_q[p].tail_heads : list_q[p].head_word.heads;
      next_head_valid[p] = (list_q[p].count == 7'd1) ? list_q[p].tail_head_valid : list_q[p].head_word.head_valid;
      next_order[p]      = (list_q[p].count == 7'd1) ? list_q[p].tail_order : list_q[p].head_order;
      if (next_head_valid[p][CLASS_P]) begin
        next_class_of[p] = CLASS_P;
      end else if (next_head_valid[p][class_order[p][0]]) begin
        next_class_of[p] = class_order[p][0];
      end else if (next_head_valid[p][class_order[p][1]]) begin
        next_class_of[p] = class_order[p][1];
      end else begin
        next_class_of[p] = class_order[p][2];
      end
      next_ready[p] = init_done_q && list_q[p].count != '0 && list_q[p].head_word_valid && free_exists[p] && !suspended_exists[p] && !quantum_first[p % 2]
                    && (next_class_of[p] == CLASS_P || (room[p][next_class_of[p]] && (!posted_next[p] || next_order[p][next_class_of[p]])))
                    && (!front_q[p].valid || (waiting[p] == '0 && linking[p] == '0));
      request_all[p] = (request[p] || next_ready[p]) && !rewind_here[p] && !load_yield;
    end

    // Engines in turn, those whose PF has not used its pick round first. When
    // one load per cycle cannot keep every PF's windows filled, the loads
    // decide the shares, so they follow the PF weights as well.
    // Engines of other PFs can request in vain in every cycle (probes behind
    // credit-blocked windows, loads refused for order), and then nothing is
    // picked and the pick round cannot end. An engine that has lost
    // LOST_LIMIT requests in cycles after one without a pick is therefore
    // preferred over every other until its grant. Losses while TLPs are
    // picked do not count, since the round then ends and the weights hold.
    // Engine p wins when no preferred engine ahead of it in the turn order
    // requests. The masks come from flops.
    preferred         = (lost_urgent_q != '0) ? lost_urgent_q : ~pf_spent;
    request_preferred = request_all & preferred;
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        ahead[p][q] = 2'(2'(q) - engine_next_q) < 2'(2'(p) - engine_next_q);
      end
      grant[p] = request_preferred[p] ? (request_preferred & ahead[p]) == '0 : (request_all[p] && request_preferred == '0 && (request_all & ahead[p]) == '0);
    end
    grant_engine = grant[3] ? 2'd3 : (grant[2] ? 2'd2 : (grant[1] ? 2'd1 : 2'd0));

    // An activation into an idle front loads its slot in E0 when no engine
    // loads, which keeps the enqueue lookups off the grant
    load_direct = enq_activate && direct[enq_pf] && request_all == '0 && !load_yield;

    // Slot of each engine's load, selected by the one-hot grant
    link_read_slot = load_direct ? enq_slot : '0;
    for (int p = 0; p < 4; p++) begin
      engine_slot[p] = next_heads[p][next_class_of[p]];
      if (request[p]) begin
        engine_slot[p] = '0;
        for (int c = 0; c < 3; c++) begin
          engine_slot[p] |= load_select[p][c] ? slot_now[p][c] : '0;
        end
      end
      link_read_slot |= grant[p] ? engine_slot[p] : '0;
    end
    // A load in L whose read yields to an ingress write is made again in
    // the next cycle in place of a new one. No grant is given in that cycle,
    // so the loads keep their order and no walk moves.
    link_read_slot  |= load_yield ? l_item_q.slot : '0;
    link_read_valid  = load_direct || grant != '0 || load_yield;
  end

  // ==========================================================================
  // DRR read port
  // ==========================================================================

  logic [3:0]      pop_read;
  logic [3:0]      idle_read;
  logic [3:0]      list_read_granted;
  logic [1:0]      lower_wants;
  logic [1:0]      upper_wants;
  logic [1:0][1:0] read_chosen;
  logic [1:0]      direct_read;
  logic [3:0]      second_destination;

  // A PF whose head word is held or arriving can only read for a pop, at
  // the popped word's link, and any other PF reads its list head. The
  // address is therefore known before the pop is decided.
  logic [3:0]      word_at_hand;
  logic [3:0]      second_at_hand;
  logic [3:0]      second_read;
  logic [3:0]      third_read;
  logic [3:0]      link_from_head;
  logic [3:0]      link_from_flops;
  logic [3:0]      link_from_arriving;
  logic [3:0]      list_wants;
  logic [3:0][6:0] list_address;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      // The word of the list's second member is read ahead into the second
      // word, so that a pop finds the next head word in flops. A pop then
      // reads the member after it.
      word_at_hand[p]   = list_q[p].head_word_valid || list_word_arriving[p];
      second_at_hand[p] = list_q[p].second_word_valid || second_word_arriving[p];
      second_read[p]    = word_at_hand[p] && !second_at_hand[p] && list_q[p].count >= 7'd2;
      third_read[p]     = do_pop[p] && second_at_hand[p] && list_q[p].count >= 7'd3;
      pop_read[p]       = do_pop[p] && !second_at_hand[p] && list_q[p].count >= 7'd2;
      idle_read[p]      = !word_at_hand[p] && list_q[p].count != '0 && !list_q[p].head_word_reading;
      list_wants[p]     = second_read[p] || third_read[p] || idle_read[p];

      // The selects come from flops, so the macro output passes one AND-OR
      // level on its way to the read address
      link_from_head[p]     = !word_at_hand[p];
      link_from_flops[p]    = word_at_hand[p] && (second_at_hand[p] ? list_q[p].second_word_valid : list_q[p].head_word_valid);
      link_from_arriving[p] = word_at_hand[p] && !link_from_flops[p];
      list_address[p] = {(list_q[p].head & {6{link_from_head[p]}})
                       | ((second_at_hand[p] ? list_q[p].second_word.link : list_q[p].head_word.link) & {6{link_from_flops[p]}})
                       | (read_word[p % 2].link & {6{link_from_arriving[p]}}), 1'(p / 2)};
    end

    // A read made while the head word is at hand fills the second word,
    // unless a pop takes the head in the same cycle without a second word
    for (int p = 0; p < 4; p++) begin
      second_destination[p] = word_at_hand[p] && !pop_read[p];
    end

    for (int m = 0; m < 2; m++) begin
      lower_wants[m] = list_wants[m];
      upper_wants[m] = list_wants[m + 2];
      read_chosen[m] = (upper_wants[m] && (read_turn_q[m] || !lower_wants[m])) ? 2'(m + 2) : 2'(m);
      direct_read[m] = enq_activate && enq_memory == 1'(m) && direct[enq_pf];
      list_read_granted[m]     = !direct_read[m] && lower_wants[m] && read_chosen[m] == 2'(m);
      list_read_granted[m + 2] = !direct_read[m] && upper_wants[m] && read_chosen[m] == 2'(m + 2);
      mem_read_enable[m]  = direct_read[m] || lower_wants[m] || upper_wants[m];
      if (direct_read[m]) begin
        mem_read_address[m] = enq_func[7:1];
      end else if (read_chosen[m][1]) begin
        mem_read_address[m] = list_address[m + 2];
      end else begin
        mem_read_address[m] = list_address[m];
      end
    end
  end

  // ==========================================================================
  // Words that move between holders
  // ==========================================================================

  logic [3:0][2:0][8:0] rewind_heads;
  logic [3:0][2:0]      rewind_head_valid;
  logic [3:0][2:0][8:0] wake_heads;
  logic [3:0][2:0]      wake_head_valid;
  logic [3:0][10:0]     resume_deficit;
  logic [3:0][2:0][8:0] resume_heads;
  logic [3:0][2:0]      resume_head_valid;
  logic [3:0][5:0]      append_member;
  logic [3:0][10:0]     append_deficit;
  logic [3:0][2:0][8:0] append_heads;
  logic [3:0][2:0]      append_head_valid;
  logic [3:0][9:0]      append_quantum;
  logic [3:0][2:1]      append_order;
  logic [3:0][6:0]      count_up;
  logic [3:0][6:0]      count_down;

  always_comb begin

    for (int p = 0; p < 4; p++) begin
      // A finalized function with the head set of this cycle
      resume_heads[p]      = ctx_q[p][append_index[p]].heads;
      resume_head_valid[p] = ctx_q[p][append_index[p]].head_valid;
      if (enq_head_set && enq_pf == 2'(p) && enq_in_context[append_index[p]]) begin
        resume_heads[p][enq_class]      = enq_slot;
        resume_head_valid[p][enq_class] = 1'b1;
      end

      // Heads of a context that takes the front again
      rewind_heads[p]      = ctx_q[p][rewind_q.context_index].heads;
      rewind_head_valid[p] = ctx_q[p][rewind_q.context_index].head_valid;
      if (enq_head_set && enq_pf == 2'(p) && enq_in_context[rewind_q.context_index]) begin
        rewind_heads[p][enq_class]      = enq_slot;
        rewind_head_valid[p][enq_class] = 1'b1;
      end
      wake_heads[p]      = ctx_q[p][suspended_index[p]].heads;
      wake_head_valid[p] = ctx_q[p][suspended_index[p]].head_valid;
      if (enq_head_set && enq_pf == 2'(p) && enq_in_context[suspended_index[p]]) begin
        wake_heads[p][enq_class]      = enq_slot;
        wake_head_valid[p][enq_class] = 1'b1;
      end

      // Every context's sum is formed and the finalized one selected
      resume_deficit[p] = '0;
      for (int k = 0; k < CONTEXTS; k++) begin
        resume_deficit[p] |= (append_index[p] == CONTEXT_BITS'(k)) ? add_quantum(ctx_q[p][k].deficit, ctx_q[p][k].quantum) : '0;
      end

      // Word appended to the list
      if (activate_append[p]) begin
        append_member[p]     = enq_member;
        append_deficit[p]    = '0;
        append_heads[p]      = enq_word.heads;
        append_head_valid[p] = enq_word.head_valid;
        append_quantum[p]    = '0;
        append_order[p]      = '0;
      end else begin
        append_member[p]     = ctx_q[p][append_index[p]].member;
        append_deficit[p]    = ctx_q[p][append_index[p]].deficit;
        append_heads[p]      = resume_heads[p];
        append_head_valid[p] = resume_head_valid[p];
        append_quantum[p]    = ctx_q[p][append_index[p]].quantum;
        append_order[p]      = ctx_q[p][append_index[p]].order_wait;
        if (cfg_quantum_ready && cfg_quantum_func == {ctx_q[p][append_index[p]].member, 2'(p)}) begin
          append_quantum[p]  = cfg_quantum;
        end
      end

      count_up[p]   = list_q[p].count + 7'd1;
      count_down[p] = list_q[p].count - 7'd1;
    end
  end

  // ==========================================================================
  // Finalization of done contexts
  // ==========================================================================

  logic [3:0][CONTEXTS-1:0] finalize;
  logic [3:0][CONTEXTS-1:0] finalize_empty;

  // A done context is finalized once its loads have all arrived, from its
  // own flops, so that no commit of the cycle reaches the list and the
  // active bits
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < CONTEXTS; k++) begin
        finalize[p][k]       = ctx_q[p][k].valid && ctx_q[p][k].done && !ctx_q[p][k].append && !ctx_q[p][k].suspended && ctx_q[p][k].inflight == 2'd0
                             && !suspend_now[p][k] && !(rewind_here[p] && rewind_q.context_index == CONTEXT_BITS'(k));
        finalize_empty[p][k] = ctx_q[p][k].head_valid == '0 && !(enq_valid && enq_func == {ctx_q[p][k].member, 2'(p)});
      end
    end
  end

  // ==========================================================================
  // Next state
  // ==========================================================================

  always_comb begin
    ctx_d         = ctx_q;
    front_d       = front_q;
    list_d        = list_q;
    engine_next_d = engine_next_q;
    append_turn_d = append_turn_q;
    read_turn_d   = read_turn_q;
    ended_before_d = ended_before_q;
    l_item_d      = '0;
    a1_item_d     = l_item_q;
    a_item_d      = a1_item_q;
    a1_item_d.valid = l_item_q.valid && !rewind_here[l_item_q.engine] && !load_yield;
    a_item_d.valid  = a1_item_q.valid && !rewind_here[a1_item_q.engine];

    // Walks in NEXT follow the successor of their load
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 3; c++) begin
        if (front_q[p].walk_state[c] == WALK_NEXT) begin
          if (lt_next_valid) begin
            front_d[p].walk_state[c] = WALK_READY;
            front_d[p].walk_slot[c]  = lt_next_slot;
          end else begin
            front_d[p].walk_state[c] = WALK_WAIT;
          end
        end
      end
    end

    // A link written behind a walk in WAIT. The walk may hold a slot that has
    // since been freed and reused, so the queue must match as well.
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 3; c++) begin
        if (link_valid && link_func == {ctx_q[p][front_q[p].context_index].member, 2'(p)} && link_class == 2'(c) && link_old_tail == front_q[p].walk_slot[c] && front_q[p].walk_state[c] == WALK_WAIT) begin
          front_d[p].walk_state[c] = WALK_READY;
          front_d[p].walk_slot[c]  = link_slot;
        end
      end
    end

    // Head set into a held copy. A posted head set also gives the arrival
    // number of the new P head, which is younger than every TLP before it.
    for (int k = 0; k < CONTEXTS; k++) begin
      if (enq_head_set && enq_in_context[k]) begin
        ctx_d[enq_pf][k].heads[enq_class]      = enq_slot;
        ctx_d[enq_pf][k].head_valid[enq_class] = 1'b1;
        if (enq_class == CLASS_P) begin
          ctx_d[enq_pf][k].posted_head_valid = 1'b1;
          ctx_d[enq_pf][k].posted_head       = enq_arrival_q;
        end
        if (front_q[enq_pf].valid && front_q[enq_pf].context_index == CONTEXT_BITS'(k) && (front_q[enq_pf].walk_state[enq_class] == WALK_NONE || front_q[enq_pf].walk_state[enq_class] == WALK_WAIT)) begin
          front_d[enq_pf].walk_state[enq_class] = WALK_READY;
          front_d[enq_pf].walk_slot[enq_class]  = enq_slot;
        end
      end
    end
    if (enq_head_set && !enq_in_any_context && enq_in_tail) begin
      list_d[enq_pf].tail_heads[enq_class]      = enq_slot;
      list_d[enq_pf].tail_head_valid[enq_class] = 1'b1;
    end
    if (enq_head_set && !enq_in_any_context && !enq_in_tail && list_q[enq_pf].head_word_valid && list_q[enq_pf].head == enq_member) begin
      list_d[enq_pf].head_word.heads[enq_class]      = enq_slot;
      list_d[enq_pf].head_word.head_valid[enq_class] = 1'b1;
    end
    if (enq_head_set && !enq_in_any_context && !enq_in_tail && list_q[enq_pf].second_word_valid && list_q[enq_pf].head_word.link == enq_member) begin
      list_d[enq_pf].second_word.heads[enq_class]      = enq_slot;
      list_d[enq_pf].second_word.head_valid[enq_class] = 1'b1;
    end

    // New quantum into held copies
    if (cfg_quantum_ready) begin
      if (list_q[cfg_quantum_func[1:0]].head_word_valid && list_q[cfg_quantum_func[1:0]].head == cfg_quantum_func[7:2]) begin
        list_d[cfg_quantum_func[1:0]].head_word.quantum = cfg_quantum;
      end
      if (list_q[cfg_quantum_func[1:0]].second_word_valid && list_q[cfg_quantum_func[1:0]].head_word.link == cfg_quantum_func[7:2]) begin
        list_d[cfg_quantum_func[1:0]].second_word.quantum = cfg_quantum;
      end
      for (int k = 0; k < CONTEXTS; k++) begin
        if (ctx_q[cfg_quantum_func[1:0]][k].valid && ctx_q[cfg_quantum_func[1:0]][k].member == cfg_quantum_func[7:2]) begin
          ctx_d[cfg_quantum_func[1:0]][k].quantum = cfg_quantum;
        end
      end
    end

    // The number of the last P commit is dropped before it ages out of the
    // compare range, where it would pass every NP behind a later P. The P
    // head then counts as older, and a new P probe loads it to learn its
    // number, so that an NP older than the P head is not held while the P
    // buffer is full.
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < CONTEXTS; k++) begin
        if (ctx_q[p][k].posted_last_valid && aged(enq_arrival_q, ctx_q[p][k].posted_last)) begin
          ctx_d[p][k].posted_last_valid = 1'b0;
          ctx_d[p][k].posted_loaded     = 1'b0;
        end
      end
    end

    // An aged P head is dropped as well and then counts as older. A probe
    // would only learn the same aged number, so none is made.
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < CONTEXTS; k++) begin
        if (ctx_q[p][k].posted_fail_valid && aged(enq_arrival_q, ctx_q[p][k].posted_fail)) begin
          ctx_d[p][k].posted_fail_valid = 1'b0;
        end
        if (ctx_q[p][k].posted_head_valid && aged(enq_arrival_q, ctx_q[p][k].posted_head)) begin
          ctx_d[p][k].posted_head_valid = 1'b0;
        end
      end
    end

    // Load start, as AND-OR terms of the one-hot grant
    l_item_d.valid         = link_read_valid;
    l_item_d.slot          = link_read_slot;
    l_item_d.engine        = load_direct ? enq_pf : grant_engine;
    l_item_d.context_index = load_direct ? free_index[enq_pf] : '0;
    l_item_d.class_code    = load_direct ? enq_class : '0;
    l_item_d.generation    = 1'b0;
    for (int p = 0; p < 4; p++) begin
      l_item_d.context_index |= grant[p] ? (request[p] ? front_q[p].context_index : free_index[p]) : '0;
      l_item_d.class_code    |= grant[p] ? (request[p] ? load_class_of[p] : next_class_of[p]) : '0;
      l_item_d.generation    |= grant[p] && request[p] && |(load_select[p] & ctx_q[p][front_q[p].context_index].generation);
      if (grant[p] && request[p]) begin
        if (load_select[p][0]) begin
          ctx_d[p][front_q[p].context_index].posted_loaded = 1'b1;
        end
        for (int c = 0; c < 3; c++) begin
          if (load_select[p][c]) begin
            front_d[p].walk_state[c] = WALK_NEXT;
            front_d[p].walk_slot[c]  = engine_slot[p];
            front_d[p].class_next    = next_class(2'(c));
          end
        end
        front_d[p].order_probe &= ~load_select[p][2:1];
      end
    end
    if (load_yield) begin
      l_item_d       = l_item_q;
      l_item_d.valid = !rewind_here[l_item_q.engine];
    end
    if (grant != '0) begin
      engine_next_d = grant_engine + 2'd1;
    end

    // NP and CPL classes held back by a P of the function in this turn
    for (int p = 0; p < 4; p++) begin
      ctx_d[p][front_q[p].context_index].order_wait |= order_held[p];
    end

    // Quantum of a direct activation
    for (int p = 0; p < 4; p++) begin
      if (direct_word_arriving[p]) begin
        front_d[p].quantum_wait = 1'b0;
        ctx_d[p][read_context_q[p % 2]].quantum = read_word[p % 2].quantum;
        ctx_d[p][read_context_q[p % 2]].deficit = add_quantum(ctx_q[p][read_context_q[p % 2]].deficit, read_word[p % 2].quantum);
      end
    end

    // Arrival at A2
    if (commit) begin
      ctx_d[arriving_engine][arriving_context].deficit = cost_covered ? deficit_in - 11'(arrival_cost) : '0;
      ctx_d[arriving_engine][arriving_context].heads[arriving_class]      = succ_slot;
      ctx_d[arriving_engine][arriving_context].head_valid[arriving_class] = succ_valid;
      if (arriving_class == CLASS_P) begin
        ctx_d[arriving_engine][arriving_context].posted_last_valid = !arrival_aged;
        ctx_d[arriving_engine][arriving_context].posted_last       = arrival_number;
        ctx_d[arriving_engine][arriving_context].posted_fail_valid = 1'b0;
        ctx_d[arriving_engine][arriving_context].posted_head_valid = 1'b0;
      end
    end
    if (fail) begin
      ctx_d[arriving_engine][arriving_context].generation[arriving_class] = !ctx_q[arriving_engine][arriving_context].generation[arriving_class];
      ctx_d[arriving_engine][arriving_context].emptied = 1'b0;
      if (order_needed && (window_block || queue_block)) begin
        ctx_d[arriving_engine][arriving_context].order_wait[arriving_class] = 1'b1;
      end
      if (arriving_class == CLASS_P && !ctx_q[arriving_engine][arriving_context].posted_fail_valid && !arrival_aged) begin
        ctx_d[arriving_engine][arriving_context].posted_fail_valid = 1'b1;
        ctx_d[arriving_engine][arriving_context].posted_fail       = arrival_number;
      end

      if (front_q[arriving_engine].valid && front_q[arriving_engine].context_index == arriving_context) begin
        front_d[arriving_engine].walk_state[arriving_class] = WALK_READY;
        front_d[arriving_engine].walk_slot[arriving_class]  = a_item_q.slot;
        front_d[arriving_engine].stop[arriving_class]       = refused;
      end
    end

    // Renewal in place of a function alone on its PF. A lone front whose
    // deficit is used up also starts a new turn in place, with its quantum,
    // so that a class refused or held back by the function's P TLPs is
    // tried again.
    for (int p = 0; p < 4; p++) begin
      if (do_renew[p] || lone_turn[p]) begin
        front_d[p].stop = '0;
        front_d[p].order_probe |= ctx_q[p][front_q[p].context_index].order_wait;
        ctx_d[p][front_q[p].context_index].order_wait = '0;
      end
      if (lone_turn[p]) begin
        ctx_d[p][front_q[p].context_index].deficit = 11'(ctx_q[p][front_q[p].context_index].quantum);
      end
    end

    // Finalization: drop an empty function, keep any other for an append.
    // A turn that loaded every TLP of its queues ended on empty queues, so
    // its deficit is cleared even when a TLP has entered since.
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < CONTEXTS; k++) begin
        if (finalize[p][k] && finalize_empty[p][k]) begin
          ctx_d[p][k].valid = 1'b0;
        end
        if (finalize[p][k] && !finalize_empty[p][k]) begin
          ctx_d[p][k].append = 1'b1;
        end
        if (finalize[p][k] && ctx_q[p][k].emptied) begin
          ctx_d[p][k].deficit = '0;
        end
      end
    end

    // End of the old front's turn, after the turns that have ended before
    // and ahead of the suspended ones, which come after it in the list. A
    // load of the front refused at A2 in the same cycle keeps its deficit.
    for (int p = 0; p < 4; p++) begin
      if ((do_pop[p] || do_idle[p] || do_wake[p]) && front_q[p].valid) begin
        ctx_d[p][front_q[p].context_index].done    = 1'b1;
        ctx_d[p][front_q[p].context_index].emptied = exhausted[p]
            && !(fail && arriving_engine == 2'(p) && arriving_context == front_q[p].context_index);
        front_d[p].valid = 1'b0;
        for (int k = 0; k < CONTEXTS; k++) begin
          if (front_q[p].context_index == CONTEXT_BITS'(k)) begin
            ended_before_d[p][k] = context_done[p] & ~context_suspended[p];
          end else begin
            ended_before_d[p][k][front_q[p].context_index] = context_suspended[p][k];
          end
        end
      end
    end

    // Pop into a new context and front
    for (int p = 0; p < 4; p++) begin
      if (do_pop[p]) begin
        ctx_d[p][free_index[p]]            = '0;
        ctx_d[p][free_index[p]].valid      = 1'b1;
        ctx_d[p][free_index[p]].member     = list_q[p].head;
        ctx_d[p][free_index[p]].quantum    = pop_source[p].quantum;
        ctx_d[p][free_index[p]].deficit    = pop_deficit[p];
        ctx_d[p][free_index[p]].heads      = pop_source[p].heads;
        ctx_d[p][free_index[p]].head_valid = pop_source[p].head_valid;
        front_d[p]               = '0;
        front_d[p].valid         = 1'b1;
        front_d[p].context_index = free_index[p];
        front_d[p].class_next    = front_q[p].class_next;
        front_d[p].order_probe   = pop_order[p];
        front_d[p].walk_slot     = pop_source[p].heads;
        for (int c = 0; c < 3; c++) begin
          front_d[p].walk_state[c] = pop_source[p].head_valid[c] ? WALK_READY : WALK_NONE;
        end
        list_d[p].head_word           = second_now[p];
        list_d[p].head_order          = second_now_order[p];
        list_d[p].head_word_valid     = second_at_hand[p];
        list_d[p].head_word_reading   = pop_read[p] && list_read_granted[p];
        list_d[p].second_word_valid   = 1'b0;
        list_d[p].second_word_reading = third_read[p] && list_read_granted[p];
        list_d[p].head                = pop_source[p].link;
      end
    end

    // A suspended function takes the front again, its turn in progress
    for (int p = 0; p < 4; p++) begin
      if (do_wake[p]) begin
        ctx_d[p][suspended_index[p]].suspended = 1'b0;
        ctx_d[p][suspended_index[p]].done      = 1'b0;
        front_d[p]               = '0;
        front_d[p].valid         = 1'b1;
        front_d[p].context_index = suspended_index[p];
        front_d[p].class_next    = front_q[p].class_next;
        front_d[p].walk_slot     = wake_heads[p];
        for (int c = 0; c < 3; c++) begin
          front_d[p].walk_state[c] = wake_head_valid[p][c] ? WALK_READY : WALK_NONE;
        end
      end
    end

    // First load of the function taken off the list
    for (int p = 0; p < 4; p++) begin
      if (grant[p] && !request[p]) begin
        ctx_d[p][free_index[p]].posted_loaded = next_class_of[p] == CLASS_P;
        front_d[p].walk_state[next_class_of[p]] = WALK_NEXT;
        front_d[p].class_next = next_class(next_class_of[p]);
        if (next_class_of[p] != CLASS_P) begin
          front_d[p].order_probe[next_class_of[p]] = 1'b0;
        end
      end
    end

    // List words arriving without a pop
    for (int p = 0; p < 4; p++) begin
      if (list_word_arriving[p] && !do_pop[p]) begin
        list_d[p].head_word         = read_word_written[p % 2];
        list_d[p].head_order        = read_order_written[p % 2];
        list_d[p].head_word_valid   = 1'b1;
        list_d[p].head_word_reading = 1'b0;
      end
      if (idle_read[p] && list_read_granted[p]) begin
        list_d[p].head_word_reading = 1'b1;
      end
      if (second_word_arriving[p] && !do_pop[p]) begin
        list_d[p].second_word         = read_word_written[p % 2];
        list_d[p].second_order        = read_order_written[p % 2];
        list_d[p].second_word_valid   = 1'b1;
        list_d[p].second_word_reading = 1'b0;
      end
      if (second_read[p] && !do_pop[p] && list_read_granted[p]) begin
        list_d[p].second_word_reading = 1'b1;
      end
    end

    // Active functions: set by an activation, cleared when an empty function
    // is dropped. Both never meet on one function.
    for (int f = 0; f < 256; f++) begin
      logic dropped;
      dropped = 1'b0;
      for (int k = 0; k < CONTEXTS; k++) begin
        dropped |= finalize[f % 4][k] && finalize_empty[f % 4][k] && ctx_q[f % 4][k].member == 6'(f / 4);
      end
      active_d[f] = (active_q[f] && !dropped) || (enq_activate && enq_func == 8'(f));
    end
    if (enq_activate && direct[enq_pf]) begin
      ctx_d[enq_pf][free_index[enq_pf]]            = '0;
      ctx_d[enq_pf][free_index[enq_pf]].valid      = 1'b1;
      ctx_d[enq_pf][free_index[enq_pf]].member     = enq_member;
      ctx_d[enq_pf][free_index[enq_pf]].heads      = enq_word.heads;
      ctx_d[enq_pf][free_index[enq_pf]].head_valid = enq_word.head_valid;
      front_d[enq_pf]                         = '0;
      front_d[enq_pf].valid                   = 1'b1;
      front_d[enq_pf].context_index           = free_index[enq_pf];
      front_d[enq_pf].quantum_wait            = 1'b1;
      front_d[enq_pf].class_next              = front_q[enq_pf].class_next;
      ctx_d[enq_pf][free_index[enq_pf]].posted_loaded = load_direct && enq_class == CLASS_P;
      ctx_d[enq_pf][free_index[enq_pf]].posted_head_valid = enq_class == CLASS_P;
      ctx_d[enq_pf][free_index[enq_pf]].posted_head       = enq_arrival_q;
      front_d[enq_pf].walk_slot               = enq_word.heads;
      front_d[enq_pf].walk_state[enq_class]   = load_direct ? WALK_NEXT : WALK_READY;
    end

    // Resume of a finalized function in an idle front
    for (int p = 0; p < 4; p++) begin
      if (resume[p]) begin
        ctx_d[p][append_index[p]].append  = 1'b0;
        ctx_d[p][append_index[p]].done    = 1'b0;
        ctx_d[p][append_index[p]].deficit = resume_deficit[p];
        ctx_d[p][append_index[p]].order_wait = '0;
        front_d[p]               = '0;
        front_d[p].valid         = 1'b1;
        front_d[p].context_index = append_index[p];
        front_d[p].class_next    = front_q[p].class_next;
        front_d[p].order_probe   = ctx_q[p][append_index[p]].order_wait;
        front_d[p].walk_slot     = resume_heads[p];
        for (int c = 0; c < 3; c++) begin
          front_d[p].walk_state[c] = resume_head_valid[p][c] ? WALK_READY : WALK_NONE;
        end
      end
    end

    // Appends: an activation, or a finalized function that keeps TLPs
    for (int p = 0; p < 4; p++) begin
      if (reappend_now[p]) begin
        ctx_d[p][append_index[p]].valid = 1'b0;
      end
      if ((activate_append[p] || reappend_now[p]) && (list_q[p].count == '0 || (list_q[p].count == 7'd1 && do_pop[p]))) begin
        list_d[p].head                 = append_member[p];
        list_d[p].head_word.quantum    = append_quantum[p];
        list_d[p].head_word.deficit    = append_deficit[p];
        list_d[p].head_word.heads      = append_heads[p];
        list_d[p].head_word.head_valid = append_head_valid[p];
        list_d[p].head_order           = append_order[p];
        list_d[p].head_word_valid      = reappend_now[p];
        list_d[p].head_word_reading    = 1'b0;
        list_d[p].second_word_valid    = 1'b0;
        list_d[p].second_word_reading  = 1'b0;
      end
      if ((activate_append[p] || reappend_now[p]) && list_q[p].count == 7'd2 && !do_pop[p] && list_q[p].second_word_valid) begin
        list_d[p].second_word.deficit    = list_q[p].tail_deficit;
        list_d[p].second_word.heads      = tail_heads_now[p];
        list_d[p].second_word.head_valid = tail_head_valid_now[p];
        list_d[p].second_word.link       = append_member[p];
        list_d[p].second_order           = list_q[p].tail_order;
      end
      if ((activate_append[p] || reappend_now[p]) && list_q[p].count == 7'd2 && do_pop[p] && list_q[p].second_word_valid) begin
        list_d[p].head_word.deficit    = list_q[p].tail_deficit;
        list_d[p].head_word.heads      = tail_heads_now[p];
        list_d[p].head_word.head_valid = tail_head_valid_now[p];
        list_d[p].head_word.link       = append_member[p];
        list_d[p].head_order           = list_q[p].tail_order;
      end
      if ((activate_append[p] || reappend_now[p]) && list_q[p].count == 7'd1 && !do_pop[p] && list_q[p].head_word_valid) begin
        list_d[p].head_word.deficit    = list_q[p].tail_deficit;
        list_d[p].head_word.heads      = tail_heads_now[p];
        list_d[p].head_word.head_valid = tail_head_valid_now[p];
        list_d[p].head_word.link       = append_member[p];
        list_d[p].head_order           = list_q[p].tail_order;
      end
      if (activate_append[p] || reappend_now[p]) begin
        list_d[p].tail            = append_member[p];
        list_d[p].tail_deficit    = append_deficit[p];
        list_d[p].tail_heads      = append_heads[p];
        list_d[p].tail_head_valid = append_head_valid[p];
        list_d[p].tail_order      = append_order[p];
      end
      if (append_here[p] && !do_pop[p]) begin
        list_d[p].count = count_up[p];
      end
      if (!append_here[p] && do_pop[p]) begin
        list_d[p].count = count_down[p];
      end

      // Functions on the list by non-empty class
      for (int c = 0; c < 3; c++) begin
        logic joins;
        logic gains;
        logic leaves;
        joins  = append_here[p] && append_head_valid[p][c];
        gains  = enq_head_set && !enq_in_any_context && enq_pf == 2'(p) && enq_class == 2'(c);
        leaves = do_pop[p] && pop_source[p].head_valid[c];
        // The sums are formed from the flops and selected by the late events
        case ({joins, gains, leaves})
          3'b110:         list_d[p].class_count[c] = list_q[p].class_count[c] + 7'd2;
          3'b100, 3'b010,
          3'b111:         list_d[p].class_count[c] = list_q[p].class_count[c] + 7'd1;
          3'b001:         list_d[p].class_count[c] = list_q[p].class_count[c] - 7'd1;
          default:        list_d[p].class_count[c] = list_q[p].class_count[c];
        endcase
      end
    end

    // Turns of the ports that two PFs use
    for (int m = 0; m < 2; m++) begin
      if (reappend_write[m]) begin
        append_turn_d[m] = 1'b1;
      end else if (reappend_write[m + 2]) begin
        append_turn_d[m] = 1'b0;
      end
      if (list_read_granted[m]) begin
        read_turn_d[m] = 1'b1;
      end else if (list_read_granted[m + 2]) begin
        read_turn_d[m] = 1'b0;
      end
    end

    // Loads in flight of each context, in one step: a load started adds one
    // and the arrival at A2 takes one off. A context taken in this cycle
    // starts with its first load, if any.
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < CONTEXTS; k++) begin
        logic started;
        logic arrived;
        logic taken;
        started = grant[p] && request[p] && front_q[p].context_index == CONTEXT_BITS'(k);
        arrived = a_item_q.valid && a_item_q.engine == 2'(p) && a_item_q.context_index == CONTEXT_BITS'(k);
        taken   = free_index[p] == CONTEXT_BITS'(k) && (do_pop[p] || direct[p]);
        if (taken) begin
          ctx_d[p][k].inflight = 2'(grant[p] && !request[p]) + 2'(load_direct && enq_pf == 2'(p));
        end else begin
          ctx_d[p][k].inflight = ctx_q[p][k].inflight + 2'(started) - 2'(arrived);
        end
      end
    end

    // Rewind: the loads of the engine behind the failed one are dropped, its
    // context takes the front again at its committed heads, and the front
    // and the turns that ended after it are suspended with their deficits.
    // The front keeps its place in the list, after the turns that had ended
    // and ahead of the ones already suspended.
    for (int p = 0; p < 4; p++) begin
      if (rewind_here[p]) begin
        for (int k = 0; k < CONTEXTS; k++) begin
          ctx_d[p][k].inflight = '0;
          if (suspend_now[p][k]) begin
            ctx_d[p][k].done          = 1'b1;
            ctx_d[p][k].suspended     = 1'b1;
          end

          // A P probe that was dropped is made again, unless the number of
          // the P head is already known
          if (!(ctx_q[p][k].posted_last_valid || ctx_q[p][k].posted_fail_valid || ctx_q[p][k].posted_head_valid)) begin
            ctx_d[p][k].posted_loaded = 1'b0;
          end
          if (suspend_now[p][k] && !ctx_q[p][k].done) begin
            for (int j = 0; j < CONTEXTS; j++) begin
              if (j == k) begin
                ended_before_d[p][j] = context_done[p] & ~context_suspended[p];
              end else begin
                ended_before_d[p][j][k] = context_suspended[p][j];
              end
            end
          end
        end
        ctx_d[p][rewind_q.context_index].done          = 1'b0;
        ctx_d[p][rewind_q.context_index].suspended     = 1'b0;
        front_d[p]               = '0;
        front_d[p].valid         = 1'b1;
        front_d[p].context_index = rewind_q.context_index;
        front_d[p].class_next    = front_q[p].class_next;
        front_d[p].walk_slot     = rewind_heads[p];
        for (int c = 0; c < 3; c++) begin
          front_d[p].walk_state[c] = rewind_head_valid[p][c] ? WALK_READY : WALK_NONE;
        end
      end
    end

    // A load that fails for room in a buffer that is draining, after its
    // context has left the front, rewinds the engine in the next cycle, so
    // that the turn still takes what its deficit allows
    rewind_d.valid         = fail && !refused && draining_q[3 * arriving_engine + arriving_class] && (!front_q[arriving_engine].valid || front_q[arriving_engine].context_index != arriving_context
                                                  || do_pop[arriving_engine] || do_idle[arriving_engine] || do_wake[arriving_engine]);
    rewind_d.engine        = arriving_engine;
    rewind_d.context_index = arriving_context;

    // Synchronous reset of the control state
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < CONTEXTS; k++) begin
          ctx_d[p][k].valid = 1'b0;
        end
        front_d[p].valid             = 1'b0;
        front_d[p].class_next        = '0;
        list_d[p].count              = '0;
        list_d[p].class_count        = '0;
        list_d[p].head_word_valid    = 1'b0;
        list_d[p].head_word_reading  = 1'b0;
        list_d[p].second_word_valid   = 1'b0;
        list_d[p].second_word_reading = 1'b0;
      end
      active_d       = '0;
      rewind_d.valid = 1'b0;
      engine_next_d  = '0;
      append_turn_d  = '0;
      read_turn_d    = '0;
      l_item_d.valid  = 1'b0;
      a1_item_d.valid = 1'b0;
      a_item_d.valid  = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    ctx_q         <= ctx_d;
    front_q       <= front_d;
    list_q        <= list_d;
    active_q      <= active_d;
    engine_next_q <= engine_next_d;
    append_turn_q <= append_turn_d;
    read_turn_q   <= read_turn_d;
    ended_before_q <= ended_before_d;
    l_item_q      <= l_item_d;
    a1_item_q     <= a1_item_d;
    a_item_q      <= a_item_d;
    rewind_q      <= rewind_d;
    a1_next_q     <= lt_next_slot;
    a_next_q      <= (link_valid && link_old_tail == a1_item_q.slot) ? link_slot : a1_next_q;
    a_member_q       <= a1_member;
    a_posted_q       <= a_posted_waiting;
    a_window_block_q <= a1_window_block;
    a_header_q     <= load_header;
    a_first_cell_q <= load_meta[META_FIRST_CELL +: 9];
    a_dwords_q     <= load_meta[META_DWORDS +: 11];
    a_arrival_q    <= load_meta[META_ARRIVAL +: 13];
    a_slot_aged_q  <= slot_aged_q[a1_item_q.slot];
    a_ro_q         <= load_meta[META_RO];
    a_cost_q       <= cost_beats(load_meta[META_DWORDS +: 11]);
    a_credits_q    <= data_credits(load_meta[META_DWORDS +: 11]);
  end

  // ==========================================================================
  // Words in flight and the initialization pass
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q           <= '0;
      write_previous_valid_q <= '0;
      quantum_age_q          <= '0;
      quantum_urgent_q       <= 1'b0;
      lost_count_q           <= '0;
      lost_urgent_q          <= '0;
      draining_q             <= '0;
      enq_arrival_q          <= '0;
      enq1_valid_q           <= 1'b0;
      block_start_q          <= 1'b0;
      init_done_q            <= 1'b0;
      init_index_q           <= '0;
    end else begin
      read_valid_q           <= mem_read_enable;
      write_previous_valid_q <= mem_write_enable;
      if (!cfg_quantum_valid || cfg_quantum_ready) begin
        quantum_age_q    <= '0;
        quantum_urgent_q <= 1'b0;
      end else if (init_done_q && !quantum_urgent_q) begin
        quantum_age_q    <= quantum_age_q + 1'b1;
        quantum_urgent_q <= quantum_age_q == QUANTUM_AGE_BITS'(QUANTUM_AGE_LIMIT - 1);
      end

      // Load requests lost
      for (int p = 0; p < 4; p++) begin
        if (grant[p]) begin
          lost_count_q[p]  <= '0;
          lost_urgent_q[p] <= 1'b0;
        end else if (request_all[p] && !lost_urgent_q[p] && !picked) begin
          lost_count_q[p]  <= lost_count_q[p] + 1'b1;
          lost_urgent_q[p] <= lost_count_q[p] == LOST_BITS'(LOST_LIMIT - 1);
        end
      end

      draining_q             <= eligible;
      enq1_valid_q           <= enq_valid;
      if (enq_valid) begin
        enq_arrival_q <= enq_arrival_q + 13'd1;
      end
      block_start_q <= enq_valid && enq_arrival_q[10:0] == 11'h7FF;
      if (!init_done_q) begin
        init_index_q <= init_index_q + 7'd1;
        if (init_index_q == 7'd127) begin
          init_done_q <= 1'b1;
        end
      end
    end
  end

  // Slot age marks. An enqueue starts the marks of its slot afresh, and
  // they need no reset because no slot is loaded before its enqueue.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 512; s++) begin
      if (enq_valid && enq_slot == 9'(s)) begin
        slot_old_q[s]  <= 1'b0;
        slot_aged_q[s] <= 1'b0;
      end else if (block_start_q) begin
        slot_old_q[s]  <= 1'b1;
        slot_aged_q[s] <= slot_aged_q[s] || slot_old_q[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      read_address_q[m] <= mem_read_address[m];
      read_direct_q[m]  <= direct_read[m];
      read_upper_q[m]   <= direct_read[m] ? enq_pf[1] : list_read_granted[m + 2];
      read_second_q[m]  <= list_read_granted[m + 2] ? second_destination[m + 2] : second_destination[m];
      read_context_q[m] <= free_index[enq_pf];
    end
    enq1_func_q              <= enq_func;
    enq1_class_q             <= enq_class;
    write_previous_address_q <= mem_write_address;
    write_previous_data_q    <= mem_write_data;
    write_previous_mask_q    <= mem_write_mask;
  end

  assign sched_init_done = init_done_q;

endmodule
