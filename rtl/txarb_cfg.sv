// ============================================================================
// txarb_cfg.sv : configuration FIFO, packet decoder and settings
// ============================================================================

module txarb_cfg (
  // Core clock and resets, registered on core_clk
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_cfg_rst_n,

  // Configuration clock and resets, registered on cfg_clk
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_core_rst_n,

  // Configuration stream
  input  logic        cfg_pkt_valid,
  output logic        cfg_pkt_ready,
  input  logic [31:0] cfg_pkt_data,
  input  logic        cfg_pkt_last,

  // Settings
  input  logic        sched_init_done,
  output logic        cfg_quantum_valid,
  input  logic        cfg_quantum_ready,
  output logic [7:0]  cfg_quantum_func,
  output logic [9:0]  cfg_quantum,
  output logic [31:0] cfg_pf_weight,
  output logic [5:0]  cfg_credit_infinite
);

  localparam int DEPTH = 16;

  localparam logic [7:0] OPCODE_QUANTUM = 8'h01;
  localparam logic [7:0] OPCODE_WEIGHTS = 8'h02;
  localparam logic [7:0] OPCODE_CREDITS = 8'h03;

  function automatic logic [4:0] to_gray(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // Either reset clears both halves of the crossing
  logic cfg_half_rst_n;
  logic core_half_rst_n;

  assign cfg_half_rst_n  = cfg_rst_n & cfg_core_rst_n;
  assign core_half_rst_n = core_rst_n & core_cfg_rst_n;

  // ==========================================================================
  // Write half (cfg_clk)
  // ==========================================================================

  logic [DEPTH-1:0][32:0] fifo_word;
  logic [4:0]  write_binary;
  logic [4:0]  write_binary_next;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_cfg;
  logic        fifo_ready;
  logic        accept;
  logic        store;
  logic        in_packet;
  logic        drop_packet;
  logic        cfg_alive;
  logic        core_alive_cfg;
  logic        full_next;
  logic [4:0]  read_gray;
  logic        core_alive;

  // The port, accept and the packet flag take one registered core reset, so
  // the source and the flag count the same words as the reset arrives.
  assign cfg_pkt_ready     = fifo_ready & cfg_core_rst_n;
  assign accept            = cfg_pkt_valid & cfg_pkt_ready;
  assign store             = accept & !drop_packet;
  assign write_binary_next = write_binary + 5'(store);
  assign full_next         = to_gray(write_binary_next) == {~read_gray_cfg[4:3], read_gray_cfg[2:0]};

  always_ff @(posedge cfg_clk) begin
    if (store)
      fifo_word[write_binary[3:0]] <= {cfg_pkt_last, cfg_pkt_data};
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_half_rst_n) begin
      write_binary  <= '0;
      write_gray    <= '0;
      cfg_alive     <= 1'b0;
      fifo_ready    <= 1'b0;
    end else begin
      write_binary  <= write_binary_next;
      write_gray    <= to_gray(write_binary_next);
      cfg_alive     <= 1'b1;
      fifo_ready    <= core_alive_cfg & !full_next;
    end
  end

  // The packet flag survives a core reset alone, so the rest of a packet cut
  // by it is accepted and dropped through its last word.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      in_packet   <= 1'b0;
      drop_packet <= 1'b0;
    end else if (!cfg_core_rst_n) begin
      drop_packet <= in_packet;
    end else if (accept) begin
      in_packet <= !cfg_pkt_last;
      if (cfg_pkt_last)
        drop_packet <= 1'b0;
    end
  end

  txarb_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_half_rst_n),
    .d     (read_gray),
    .q     (read_gray_cfg)
  );

  txarb_sync u_core_alive_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_half_rst_n),
    .d     (core_alive),
    .q     (core_alive_cfg)
  );

  // ==========================================================================
  // Read half (core_clk)
  // ==========================================================================

  logic [4:0]  read_binary;
  logic [4:0]  read_binary_next;
  logic [4:0]  write_gray_core;
  logic        cfg_alive_core;
  logic        word_valid;
  logic [32:0] word;
  logic        pop;

  assign word_valid       = read_gray != write_gray_core;
  assign word             = fifo_word[read_binary[3:0]];
  assign read_binary_next = read_binary + 5'(pop);

  always_ff @(posedge core_clk) begin
    if (!core_half_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
      core_alive  <= 1'b0;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= to_gray(read_binary_next);
      core_alive  <= cfg_alive_core;
    end
  end

  txarb_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk   (core_clk),
    .rst_n (core_half_rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  txarb_sync u_cfg_alive_sync (
    .clk   (core_clk),
    .rst_n (core_half_rst_n),
    .d     (cfg_alive),
    .q     (cfg_alive_core)
  );

  // ==========================================================================
  // Packet decoder
  // ==========================================================================

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    QUANTUM_DATA,
    WEIGHT_DATA,
    DROP_DATA
  } decode_state_t;

  decode_state_t state;
  logic [8:0]    words_left;
  logic [7:0]    next_func;
  logic [31:0]   data;
  logic          last;
  logic          emit;
  logic [31:0]   weight_word;

  assign data = word[31:0];
  assign last = word[32];
  // No word is read while the read half is in reset. The settings outlive a
  // configuration reset, so a word left in the FIFO from before it must not
  // reach them.
  assign pop  = word_valid & sched_init_done & (!cfg_quantum_valid | cfg_quantum_ready) & core_half_rst_n;
  assign emit = pop & (state == QUANTUM_DATA) & (words_left != 9'd0);

  // Weights of 0 are stored as 1
  for (genvar p = 0; p < 4; p++) begin : g_weight
    assign weight_word[8*p +: 8] = (data[8*p +: 8] == 8'd0) ? 8'd1 : data[8*p +: 8];
  end

  always_ff @(posedge core_clk) begin
    if (!core_half_rst_n) begin
      state             <= EXPECT_HEADER;
      cfg_quantum_valid <= 1'b0;
    end else begin
      if (emit)
        cfg_quantum_valid <= 1'b1;
      else if (cfg_quantum_ready)
        cfg_quantum_valid <= 1'b0;

      if (pop) begin
        if (last) begin
          state <= EXPECT_HEADER;
        end else begin
          case (state)
            EXPECT_HEADER: begin
              case (data[31:24])
                OPCODE_QUANTUM: state <= QUANTUM_DATA;
                OPCODE_WEIGHTS: state <= WEIGHT_DATA;
                default:        state <= DROP_DATA;
              endcase
            end
            WEIGHT_DATA: state <= DROP_DATA;
            default:     state <= state;
          endcase
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop && state == EXPECT_HEADER) begin
      next_func  <= data[23:16];
      words_left <= data[8:0];
    end else if (emit) begin
      next_func  <= next_func + 8'd1;
      words_left <= words_left - 9'd1;
    end
    if (emit) begin
      cfg_quantum_func <= next_func;
      cfg_quantum      <= (data[9:0] == 10'd0) ? 10'd1 : data[9:0];
    end
  end

  // Settings, kept through a configuration reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_pf_weight       <= {4{8'd1}};
      cfg_credit_infinite <= '0;
    end else if (pop) begin
      if (state == WEIGHT_DATA)
        cfg_pf_weight <= weight_word;
      if (state == EXPECT_HEADER && data[31:24] == OPCODE_CREDITS)
        cfg_credit_infinite <= data[5:0];
    end
  end

endmodule
