// ============================================================================
// txarb_free_list.sv : TLP slot and cell free lists, class room
// ============================================================================

module txarb_free_list (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sched_init_done,
  output logic             ready,

  // Slot allocation
  output logic [1:0][7:0]  slot_word,
  output logic [1:0]       slot_valid,
  output logic             slot_prefer,
  output logic             slot_skewed,
  input  logic [1:0]       slot_take,
  input  logic             slot_free_valid,
  input  logic [8:0]       slot_free,

  // Cell allocation
  output logic [1:0][7:0]  cell_head,
  output logic [1:0]       cell_head_valid,
  output logic             cell_prefer,
  input  logic [1:0]       cell_take,
  input  logic             cell_free_valid,
  input  logic [8:0]       cell_free,
  input  logic             tlp_done_valid,
  input  logic [6:0]       tlp_done_cells,
  output logic [1:0]       spill_hold,

  // Cell links
  input  logic             link_write_valid,
  input  logic [8:0]       link_write_cell,
  input  logic [26:0]      link_write_next,
  output logic [1:0]       link_room,
  input  logic             link_read_valid,
  input  logic [8:0]       link_read_cell,
  output logic [26:0]      link_read_data,

  // Class room
  input  logic             reserve_valid,
  input  logic             reserve_one,
  input  logic             reserve_max,
  input  logic             release_valid,
  input  logic [6:0]       release_cells,
  output logic [2:0]       class_room
);

  localparam int CACHE_DEPTH  = 64;
  localparam int BUFFER_DEPTH = 4;
  localparam int REFILL_LEVEL = 32;
  localparam int SPILL_LEVEL  = 48;

  // ==========================================================================
  // Initialization pass
  // ==========================================================================

  logic       init_active;
  logic [7:0] init_index;
  logic       init_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_index  <= '0;
      init_done   <= 1'b0;
    end else if (init_active) begin
      init_index <= init_index + 8'd1;
      if (init_index == 8'd255) begin
        init_active <= 1'b0;
        init_done   <= 1'b1;
      end
    end
  end

  logic ready_next;

  assign ready_next = init_done & sched_init_done;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= ready_next;
  end

  // ==========================================================================
  // TLP slots
  // ==========================================================================

  // Lowest set bit of a 16-bit vector, as a one-hot vector
  function automatic logic [15:0] lowest16(input logic [15:0] bits);
    logic [15:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 16; i++)
      below[i] = below[i-1] | bits[i-1];
    return bits & ~below;
  endfunction

  // Index of a one-hot vector
  function automatic logic [3:0] encode16(input logic [15:0] one_hot);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 0; i < 16; i++)
      index = index | (one_hot[i] ? 4'(i) : 4'd0);
    return index;
  endfunction

  logic       slot_free_q_valid;
  logic [8:0] slot_free_q;
  logic [1:0] slot_take_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free_q_valid <= 1'b0;
      slot_take_q       <= '0;
    end else begin
      slot_free_q_valid <= slot_free_valid;
      slot_take_q       <= slot_take;
    end
  end

  always_ff @(posedge clk) begin
    slot_free_q <= slot_free;
  end

  // The map holds the free slots other than the registered next slot, so the
  // slot after it is found from flops while ingress decides to take. A slot
  // moved into the next-slot register leaves the map one cycle later and is
  // masked until then. A returned slot always enters the map.
  logic [1:0][255:0] slot_map;
  // Free-slot difference beyond which the slot bank is chosen for balance
  // rather than for the queue's alternation
  localparam int SLOT_SKEW = 32;

  logic [1:0][8:0]   slot_count;

  for (genvar b = 0; b < 2; b++) begin : g_slot_bank
    logic [255:0]      free_map;
    logic              moved;
    logic [15:0]       group_any;
    logic [15:0]       group_low;
    logic [15:0][15:0] within_low;
    logic [15:0][3:0]  within_word;
    logic [7:0]        second_word;
    logic              second_valid;
    logic              returned;
    logic              load;

    assign free_map = moved ? (slot_map[b] & ~(256'd1 << slot_word[b])) : slot_map[b];

    for (genvar g = 0; g < 16; g++) begin : g_group
      assign group_any[g]   = |free_map[16*g +: 16];
      assign within_low[g]  = lowest16(free_map[16*g +: 16]);
      assign within_word[g] = group_low[g] ? encode16(within_low[g]) : 4'd0;
    end

    assign group_low    = lowest16(group_any);
    assign second_valid = |group_any;

    always_comb begin
      second_word = {encode16(group_low), 4'd0};
      for (int g = 0; g < 16; g++)
        second_word[3:0] = second_word[3:0] | within_word[g];
    end

    assign returned = slot_free_q_valid & (slot_free_q[0] == 1'(b));
    assign load     = slot_take[b] | !slot_valid[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_map[b]   <= {{255{1'b1}}, 1'b0};
        slot_word[b]  <= '0;
        slot_valid[b] <= 1'b1;
        slot_count[b] <= 9'd256;
        moved         <= 1'b0;
      end else begin
        slot_count[b] <= slot_count[b] + 9'(returned) - 9'(slot_take_q[b]);
        slot_map[b]   <= free_map | (returned ? (256'd1 << slot_free_q[8:1]) : 256'd0);
        moved         <= load & second_valid;
        if (load) begin
          slot_valid[b] <= second_valid;
          slot_word[b]  <= second_word;
        end
      end
    end
  end

  // The bank with more free slots, and whether the counts are more than
  // SLOT_SKEW apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_prefer <= 1'b0;
      slot_skewed <= 1'b0;
    end else begin
      slot_prefer <= slot_count[1] > slot_count[0];
      slot_skewed <= (slot_count[1] > slot_count[0] + 9'(SLOT_SKEW)) || (slot_count[0] > slot_count[1] + 9'(SLOT_SKEW));
    end
  end

  // ==========================================================================
  // Cell-link port use
  // ==========================================================================

  logic [1:0]       walk_port;
  logic [1:0]       drain_port;
  logic [1:0]       refill_port;
  logic [1:0]       refill_pending;
  logic [1:0]       spill;
  logic [1:0][26:0] read_data;

  logic [1:0][7:0]  chain_head;
  logic [1:0][8:0]  chain_length;

  logic [1:0][BUFFER_DEPTH-1:0][7:0]  buffer_cell;
  logic [1:0][BUFFER_DEPTH-1:0][26:0] buffer_next;
  logic [1:0][2:0]                    buffer_count;

  logic [1:0][6:0]  cache_count;
  logic [1:0]       free_here;

  for (genvar b = 0; b < 2; b++) begin : g_cell_bank
    logic        ce;
    logic        we;
    logic [7:0]  address;
    logic [31:0] write_word;
    // Link words use 27 of the 32 macro bits
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] macro_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0]  read_address;
    logic        bypass_hit;
    logic [26:0] bypass_next;
    logic        bypass_hit_q;
    logic [26:0] bypass_next_q;

    assign free_here[b]   = cell_free_valid & (cell_free[8] == 1'(b));
    assign walk_port[b]   = link_read_valid & (link_read_cell[8] == 1'(b));
    assign drain_port[b]  = !init_active & !walk_port[b] & (buffer_count[b] != 3'd0);
    assign refill_port[b] = ready & !walk_port[b] & !drain_port[b] & !refill_pending[b] &
                            (chain_length[b] != 9'd0) & (cache_count[b] < 7'(REFILL_LEVEL)) & !free_here[b];

    // Macro port
    assign read_address = walk_port[b] ? link_read_cell[7:0] : chain_head[b];
    assign ce           = init_active | walk_port[b] | drain_port[b] | refill_port[b];
    assign we           = init_active | drain_port[b];
    assign address      = init_active ? init_index :
                          drain_port[b] ? buffer_cell[b][0] : read_address;
    assign write_word   = init_active ? {23'd0, 1'(b), init_index + 8'd1} :
                                        {5'd0, buffer_next[b][0]};

    txarb_sram_sp #(.WIDTH(32)) u_link (
      .clk          (clk),
      .enable       (ce),
      .write_enable (we),
      .address      (address),
      .write_data   (write_word),
      .read_data    (macro_data)
    );

    // Read bypass from the write buffer, youngest word first
    always_comb begin
      bypass_hit  = 1'b0;
      bypass_next = buffer_next[b][0];
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        if ((3'(i) < buffer_count[b]) && (buffer_cell[b][i] == read_address)) begin
          bypass_hit  = 1'b1;
          bypass_next = buffer_next[b][i];
        end
      end
    end

    always_ff @(posedge clk) begin
      bypass_hit_q  <= bypass_hit;
      bypass_next_q <= bypass_next;
    end

    assign read_data[b] = bypass_hit_q ? bypass_next_q : macro_data[26:0];
  end

  // Walk data from the bank read in the last cycle
  logic walk_bank_q;

  always_ff @(posedge clk) begin
    walk_bank_q <= link_read_cell[8];
  end

  assign link_read_data = read_data[walk_bank_q];

  // ==========================================================================
  // Link write buffers
  // ==========================================================================

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic                          ingress_push;
    logic [2:0]                    kept;
    logic [2:0]                    count_next;
    logic [BUFFER_DEPTH-1:0][7:0]  shifted_cell;
    logic [BUFFER_DEPTH-1:0][26:0] shifted_next;
    logic [26:0]                   spill_next;

    // A spilled cell links to the old chain head
    assign ingress_push = link_write_valid & (link_write_cell[8] == 1'(b));
    assign spill_next   = {18'd0, 1'(b), chain_head[b]};

    always_comb begin
      kept = buffer_count[b] - 3'(drain_port[b]);
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        if (drain_port[b] && i < BUFFER_DEPTH - 1) begin
          shifted_cell[i] = buffer_cell[b][i+1];
          shifted_next[i] = buffer_next[b][i+1];
        end else begin
          shifted_cell[i] = buffer_cell[b][i];
          shifted_next[i] = buffer_next[b][i];
        end
        if (ingress_push && 3'(i) == kept) begin
          shifted_cell[i] = link_write_cell[7:0];
          shifted_next[i] = link_write_next;
        end
        if (spill[b] && 3'(i) == kept + 3'(ingress_push)) begin
          shifted_cell[i] = cell_free[7:0];
          shifted_next[i] = spill_next;
        end
      end
      count_next = kept + 3'(ingress_push) + 3'(spill[b]);
    end

    always_ff @(posedge clk) begin
      buffer_cell[b] <= shifted_cell;
      buffer_next[b] <= shifted_next;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_count[b] <= '0;
        link_room[b]    <= 1'b0;
      end else begin
        buffer_count[b] <= count_next;
        link_room[b]    <= count_next <= 3'd2;
      end
    end
  end

  // ==========================================================================
  // Cell caches and free chains
  // ==========================================================================

  for (genvar b = 0; b < 2; b++) begin : g_cache
    logic [CACHE_DEPTH-1:0][7:0] cache;
    logic [5:0]  read_pointer;
    logic [5:0]  write_pointer;
    logic        cache_full;
    logic        spill_early;
    logic        push;
    logic [7:0]  push_cell;
    logic        to_head;
    logic        to_cache;
    logic [6:0]  count_up;
    logic [6:0]  count_down;

    assign count_up   = cache_count[b] + 7'd1;
    assign count_down = cache_count[b] - 7'd1;

    // A returned cell spills through the buffer when the cache is full, and
    // early when the cache is high and the buffer nearly empty, so that a
    // full cache and the egress hold below stay rare
    assign cache_full  = cache_count[b] == 7'(CACHE_DEPTH);
    assign spill_early = (cache_count[b] >= 7'(SPILL_LEVEL)) & (buffer_count[b] <= 3'd1);
    assign spill[b]    = free_here[b] & (cache_full | spill_early);

    assign push      = (init_active & (init_index < 8'(CACHE_DEPTH))) |
                       (free_here[b] & !spill[b]) | refill_port[b];
    assign push_cell = init_active ? init_index :
                       refill_port[b] ? chain_head[b] : cell_free[7:0];
    assign to_head   = push & (!cell_head_valid[b] | (cell_take[b] & cache_count[b] == 7'd0));
    assign to_cache  = push & !to_head;

    // Egress must not read a cell of this bank when its return could find
    // a full cache and a full buffer in the next cycle
    assign spill_hold[b] = (buffer_count[b] >= 3'd2) & (cache_count[b] >= 7'(CACHE_DEPTH - 1));

    always_ff @(posedge clk) begin
      if (to_cache)
        cache[write_pointer] <= push_cell;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer       <= '0;
        write_pointer      <= '0;
        cache_count[b]     <= '0;
        cell_head_valid[b] <= 1'b0;
        refill_pending[b]  <= 1'b0;
        chain_head[b]      <= 8'd64;
        chain_length[b]    <= 9'd192;
      end else begin
        if (to_cache && !(cell_take[b] && cache_count[b] != 7'd0))
          cache_count[b] <= count_up;
        else if (!to_cache && cell_take[b] && cache_count[b] != 7'd0)
          cache_count[b] <= count_down;
        if (to_cache)
          write_pointer <= write_pointer + 6'd1;

        // Head cell
        if (to_head) begin
          cell_head_valid[b] <= 1'b1;
        end else if (cell_take[b]) begin
          cell_head_valid[b] <= cache_count[b] != 7'd0;
          read_pointer       <= read_pointer + 6'(cache_count[b] != 7'd0);
        end

        // Free chain
        refill_pending[b] <= refill_port[b];
        if (spill[b]) begin
          chain_head[b] <= cell_free[7:0];
        end else if (refill_pending[b]) begin
          chain_head[b] <= read_data[b][7:0];
        end
        chain_length[b] <= chain_length[b] + 9'(spill[b]) - 9'(refill_port[b]);
      end
    end

    always_ff @(posedge clk) begin
      if (to_head)
        cell_head[b] <= push_cell;
      else if (cell_take[b])
        cell_head[b] <= cache[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cell_prefer <= 1'b0;
    else
      cell_prefer <= cell_take[0] | (cell_prefer & !cell_take[1]);
  end

  // ==========================================================================
  // Class room
  // ==========================================================================

  // Slots and cells free and not reserved, and a class's room for each change
  // that a beat can make in this cycle, so that the beat only selects
  function automatic logic [2:0] room_bits(input logic [9:0] slots, input logic [9:0] cells);
    logic [2:0] room;
    room[0] = (slots >= 10'd1) & (cells >= 10'd64);
    room[1] = (slots >= 10'd3) & (cells >= 10'd129);
    room[2] = (slots >= 10'd2) & (cells >= 10'd128);
    return room;
  endfunction

  logic [9:0] room_slots;
  logic [9:0] room_cells;
  logic [9:0] base_slots;
  logic [9:0] taken_slots;
  logic [9:0] base_cells;
  logic [9:0] released_cells;
  logic [9:0] one_cells;
  logic [9:0] max_cells;

  assign base_slots     = room_slots + 10'(tlp_done_valid);
  assign taken_slots    = base_slots - 10'd1;
  assign base_cells     = room_cells + 10'(tlp_done_cells);
  assign released_cells = base_cells + 10'(release_cells);
  assign one_cells      = base_cells - 10'd1;
  assign max_cells      = base_cells - 10'd64;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_slots <= 10'd512;
      room_cells <= 10'd512;
      class_room <= '0;
    end else if (reserve_valid) begin
      room_slots <= taken_slots;
      if (reserve_max) begin
        room_cells <= max_cells;
        class_room <= ready_next ? room_bits(taken_slots, max_cells) : 3'd0;
      end else if (reserve_one) begin
        room_cells <= one_cells;
        class_room <= ready_next ? room_bits(taken_slots, one_cells) : 3'd0;
      end else begin
        room_cells <= base_cells;
        class_room <= ready_next ? room_bits(taken_slots, base_cells) : 3'd0;
      end
    end else begin
      room_slots <= base_slots;
      if (release_valid) begin
        room_cells <= released_cells;
        class_room <= ready_next ? room_bits(base_slots, released_cells) : 3'd0;
      end else begin
        room_cells <= base_cells;
        class_room <= ready_next ? room_bits(base_slots, base_cells) : 3'd0;
      end
    end
  end

endmodule
