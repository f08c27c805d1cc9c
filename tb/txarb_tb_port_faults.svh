// ============================================================================
// txarb_tb_port_faults.svh : weight, room, rate and reset runs at the ports
// ============================================================================

  function automatic bit port_fault_run(string name);
    return name == "weight_drop" || name == "room_ready" || name == "core_reset_word" ||
           name == "deep_queue_rate" || name == "stream_bank_rate" || name == "bank_run_rate";
  endfunction

  task automatic run_port_fault(string name);
    if (name == "weight_drop")
      run_weight_drop();
    else if (name == "room_ready")
      run_room_ready();
    else if (name == "deep_queue_rate")
      run_deep_queue_rate();
    else if (name == "stream_bank_rate")
      run_stream_bank_rate();
    else if (name == "bank_run_rate")
      run_bank_run_rate();
    else
      run_core_reset_word();
  endtask

  // ==========================================================================
  // weight_drop: PF weights changed under four backlogged PFs
  // ==========================================================================

  // A round gives each PF 16 times its weight in beats, a new weight applies
  // from the next round, and the order within a round is free (interface
  // specification, sections 7.3 and 8.2). Between two beats of PF p the other
  // PFs can therefore take the rest of the round in progress and one round
  // more, at most R - 16 w[p] beats in each, where w are the weights of that
  // round and R is 16 times their sum. Header-only TLPs leave no remainder.
  // Around a change either weights may hold, so the larger share is allowed.
  function automatic int others_share(int weights[4], int pf);
    return 16 * (weights[0] + weights[1] + weights[2] + weights[3] - weights[pf]);
  endfunction

  int          weight_old[4];
  int          weight_new[4];
  int          weight_apart[4];
  int          weight_limit[4];
  int          weight_seen[4];
  int          weight_most[4];
  bit          weight_changed = 1'b0;
  int unsigned weight_cycle   = 0;

  function automatic int gap_limit(int pf);
    if (weight_changed && others_share(weight_old, pf) > others_share(weight_new, pf))
      return 2 * others_share(weight_old, pf);
    return 2 * others_share(weight_new, pf);
  endfunction

  // Beats of the other PFs since each PF's last beat, once per cycle. Returns
  // the PF of this cycle's beat, or -1.
  function automatic int weight_watch();
    int got;
    int pf;
    pf = -1;
    for (int p = 0; p < 4; p++) begin
      got = stat_pf_beats[p] - weight_seen[p];
      weight_seen[p] = stat_pf_beats[p];
      for (int q = 0; q < 4; q++)
        if (q != p)
          weight_apart[q] += got;
      if (got > 0) begin
        pf = p;
        weight_most[p]  = (weight_apart[p] > weight_most[p]) ? weight_apart[p] : weight_most[p];
        weight_apart[p] = 0;
        weight_limit[p] = gap_limit(p);
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (weight_apart[p] > weight_limit[p]) begin
        fail($sformatf("weights %0d %0d %0d %0d sent at cycle %0d: PF %0d went %0d beats of other PFs without a beat, at most %0d allowed",
                       weight_new[0], weight_new[1], weight_new[2], weight_new[3], weight_cycle, p, weight_apart[p],
                       weight_limit[p]));
        weight_limit[p] = 1 << 30;
      end
    end
    return pf;
  endfunction

  task automatic run_weight_drop();
    int funcs[$];
    int weights[2][4];
    int backlog;
    int fewest;
    int run;
    int waited;
    weights[0] = '{5, 1, 1, 1};
    weights[1] = '{1, 5, 5, 5};
    start_up();
    credits_ample();
    cfg_push_weights(5, 1, 1, 1);
    wait_cfg_sent();
    wait_cycles(MODE_SETTLE);

    // One backlogged function of header-only posted TLPs in each PF
    funcs     = '{0, 1, 2, 3};
    gen_funcs = funcs;
    gen_cls   = CLASS_P;
    gen_bytes = 0;
    gen_mode  = GEN_FUNCS;
    tx_stop   = 1'b1;
    wait_waiting(24 * funcs.size(), 2000);
    tx_stop   = 1'b0;
    wait_cycles(50);

    weight_new     = weights[0];
    weight_changed = 1'b0;
    for (int p = 0; p < 4; p++) begin
      weight_apart[p] = 0;
      weight_most[p]  = 0;
      weight_seen[p]  = stat_pf_beats[p];
      weight_limit[p] = gap_limit(p);
    end
    fewest = 1 << 30;
    for (int change = 0; change < 13; change++) begin

      // The drop of PF 0 is sent after a run of its beats
      if (change > 0) begin
        run    = 0;
        waited = 0;
        while (change % 2 == 1 && run < 16 && waited < 1000) begin
          @(posedge core_clk);
          #(0.05);
          run = (weight_watch() == 0) ? run + 1 : 0;
          waited++;
        end

        weight_old     = weight_new;
        weight_new     = weights[change % 2];
        weight_changed = 1'b1;
        weight_cycle   = cycle;
        cfg_push_weights(weight_new[0], weight_new[1], weight_new[2], weight_new[3]);
        for (int p = 0; p < 4; p++)
          weight_limit[p] = gap_limit(p);
      end

      repeat (500 + rnd_below(500)) begin
        @(posedge core_clk);
        #(0.05);
        void'(weight_watch());
        backlog = 0;
        foreach (funcs[i]) begin
          backlog += func_waiting[funcs[i]];
          fewest = (func_waiting[funcs[i]] < fewest) ? func_waiting[funcs[i]] : fewest;
        end
        src_enable = backlog < 24 * funcs.size();
      end
    end
    src_enable = 1'b1;
    if (fewest < 4)
      fail($sformatf("weight_drop: a PF ran down to %0d waiting TLPs", fewest));
    $display("  longest runs of other PFs' beats between two beats of PFs 0 to 3: %0d %0d %0d %0d", weight_most[0],
             weight_most[1], weight_most[2], weight_most[3]);
    stop_traffic();
    src_clear();
    drain(4000, "weight_drop");
  endtask

  // ==========================================================================
  // room_ready: dma_ready under a long turn with the pool nearly full
  // ==========================================================================

  // A header write that waits one cycle for its slot bank leaves the next
  // beat in the skid register, so dma_ready is low for that one cycle
  // (storage design, section 2.1). No cause may hold it low for longer.
  localparam int READY_LOW_MOST = 1;

  bit          room_watch      = 1'b0;
  string       room_what       = "";
  int          ready_low_run   = 0;
  int          ready_low_count = 0;
  int          ready_low_over  = 0;
  int          ready_low_most  = 0;
  int          ready_low_slots = 0;
  logic [2:0]  ready_low_room  = '0;

  always @(posedge core_clk) begin
    if (room_watch && core_judge && core_rst_n && dma_valid && !dma_held_no_room && dma_ready !== 1'b1) begin
      if (ready_low_run == 0) begin
        ready_low_slots = db.size();
        ready_low_room  = dma_class_room;
      end
      ready_low_run++;
      ready_low_count++;
    end else if (ready_low_run > 0) begin
      ready_low_most = (ready_low_run > ready_low_most) ? ready_low_run : ready_low_most;
      if (ready_low_run > READY_LOW_MOST) begin
        ready_low_over++;
        if (ready_low_over == 1)
          fail($sformatf("%s: dma_ready low for %0d cycles up to cycle %0d under a TLP started with room, %0d slots held, dma_class_room %b",
                         room_what, ready_low_run, cycle, ready_low_slots, ready_low_room));
      end
      ready_low_run = 0;
    end
  end

  task automatic room_phase(string what, int hold, int ready_pct, int cycles_long);
    int fewest;
    int most;
    gen_funcs = '{4, 8};
    gen_cls   = CLASS_P;
    gen_bytes = 0;
    gen_mode  = GEN_FUNCS;
    tx_stop   = 1'b1;
    wait_waiting(hold, 4000);
    tx_stop      = 1'b0;
    tx_ready_pct = ready_pct;
    room_what       = what;
    ready_low_run   = 0;
    ready_low_most  = 0;
    ready_low_count = 0;
    ready_low_over  = 0;
    room_watch      = 1'b1;
    fewest = 1 << 30;
    most   = 0;
    repeat (cycles_long) begin
      @(posedge core_clk);
      #(0.05);
      src_enable = waiting_tlps < hold;
      fewest = (db.size() < fewest) ? db.size() : fewest;
      most   = (db.size() > most) ? db.size() : most;
    end
    room_watch = 1'b0;
    src_enable = 1'b1;
    tx_ready_pct = 100;
    $display("  %s: %0d to %0d slots held, dma_ready low in %0d cycles under TLPs started with room, longest %0d, %0d longer than %0d",
             what, fewest, most, ready_low_count, ready_low_most, ready_low_over, READY_LOW_MOST);
    stop_traffic();
    src_clear();
    drain(8000, what);
  endtask

  task automatic run_room_ready();
    start_up();
    credits_ample();
    cfg_push_quantum(4, 700);
    cfg_push_quantum(8, 8);
    wait_cfg_sent();
    wait_cycles(MODE_SETTLE);
    room_phase("420 slots held, tx_ready high", 420, 100, 3000);
    room_phase("pool full, tx_ready high in 60% of cycles", POOL_SLOTS, 60, 3000);
  endtask

  // ==========================================================================
  // deep_queue_rate: egress rate with most of the pool in one or two queues
  // ==========================================================================

  // With TLPs queued, credits present and tx_ready high, the egress may idle
  // no longer than a TLP entering empty queues waits for its first beat, the
  // empty latency of the interface specification, section 9.
  localparam int IDLE_MOST = 12;

  bit    idle_watch = 1'b0;
  string idle_what  = "";
  int    idle_run   = 0;
  int    idle_most  = 0;
  int    idle_over  = 0;

  always @(posedge core_clk) begin
    if (idle_watch && core_judge && core_rst_n && tx_ready && tx_valid !== 1'b1 && waiting_tlps > 0) begin
      idle_run++;
    end else if (idle_run > 0) begin
      idle_most = (idle_run > idle_most) ? idle_run : idle_most;
      if (idle_run > IDLE_MOST) begin
        idle_over++;
        if (idle_over == 1)
          fail($sformatf("%s: tx_valid low for %0d cycles up to cycle %0d with %0d TLPs queued, at most %0d allowed",
                         idle_what, idle_run, cycle, waiting_tlps, IDLE_MOST));
      end
      idle_run = 0;
    end
  end

  // Header-only TLPs of class cls, each started as soon as the room of the
  // class allows, fill the queues of funcs with tx_ready low, one function
  // after the other when in_turn is set. The functions then keep least to
  // least + 8 each queued. Every window of 1,000 cycles must send 990 TLPs,
  // and dma_ready may fall for one cycle at a time only, as in room_ready.
  task automatic deep_queue_phase(string what, int funcs[$], int least_each, int windows, int cls = CLASS_CPL,
                                 bit in_turn = 1'b0);
    int classes[$];
    int least[$];
    int fewest;
    int picks;
    int slowest;
    foreach (funcs[i]) begin
      classes.push_back(cls);
      least.push_back(least_each);
    end
    room_what       = what;
    ready_low_run   = 0;
    ready_low_most  = 0;
    ready_low_count = 0;
    ready_low_over  = 0;
    room_watch      = 1'b1;

    // Fill with tx_ready low
    tx_stop = 1'b1;
    while (waiting_tlps < least_each * funcs.size()) begin
      @(posedge core_clk);
      if (!in_turn || src_q.size() + funcs.size() <= 4)
        keep_backlog(funcs, classes, least, 0);
    end

    // Egress open, queues kept deep
    tx_stop    = 1'b0;
    idle_what  = what;
    idle_run   = 0;
    idle_most  = 0;
    idle_over  = 0;
    idle_watch = 1'b1;
    repeat (200) begin
      @(posedge core_clk);
      keep_backlog(funcs, classes, least, 8);
    end
    fewest  = 1 << 30;
    slowest = 1 << 30;
    for (int window = 0; window < windows; window++) begin
      stat_clear();
      repeat (1000) begin
        @(posedge core_clk);
        keep_backlog(funcs, classes, least, 8);
        fewest = (waiting_tlps < fewest) ? waiting_tlps : fewest;
      end
      picks   = per_kcycle(stat_tx_tlps);
      slowest = (picks < slowest) ? picks : slowest;
      rate_check($sformatf("%s, window %0d", what, window), picks);
    end
    idle_watch = 1'b0;
    room_watch = 1'b0;

    // A rate measured on a queue that ran dry says nothing
    if (fewest < 16)
      fail($sformatf("%s: the queues ran down to %0d TLPs", what, fewest));
    $display("  %s: at least %0d TLPs per 1000 cycles, %0d or more queued, tx_valid low for %0d cycles at most",
             what, slowest, fewest, idle_most);
    $display("  %s: dma_ready low in %0d cycles under TLPs started with room, longest %0d", what, ready_low_count,
             ready_low_most);
    src_clear();
    drain(8000, what);
  endtask

  task automatic run_deep_queue_rate();
    start_up();
    credits_ample();
    deep_queue_phase("420 completions of function 6", '{6}, 420, 3);
    deep_queue_phase("210 completions each of functions 5 and 9", '{5, 9}, 210, 3);

    // A quantum of one beat covers a header-only head
    cfg_push_quantum(61, 1023);
    cfg_push_quantum(165, 1);
    wait_cfg_sent();
    wait_cycles(MODE_SETTLE);
    deep_queue_phase("210 completions each of functions 61 and 165, quanta 1023 and 1", '{61, 165}, 210, 3);
  endtask

  // ==========================================================================
  // stream_bank_rate: egress rate while TLPs enter the slots just freed
  // ==========================================================================

  // Functions 236 and 160 of PF 0 have quanta 1023 and a few beats, so the
  // scheduler streams 236 while new TLPs take the slots that it frees. Each
  // phase starts from a core reset and fills the two functions in turn, one
  // TLP each, so that their slots come from the pool of the initialization
  // pass in strict alternation. With 220 each queued, 440 to 456 of the 512
  // slots are held. Rate, egress idle time and dma_ready are judged as in
  // deep_queue_rate.
  task automatic stream_bank_phase(int cls, int quantum);
    string kind;
    string what;
    if (cls == CLASS_CPL)
      kind = "completions";
    else
      kind = "posted writes";
    what = $sformatf("220 %s each of functions 236 and 160, quanta 1023 and %0d", kind, quantum);

    // Both resets fall between the clock edges
    @(negedge core_clk);
    #(0.17);
    start_up();
    credits_ample();
    tx_stop = 1'b1;
    cfg_push_quantum(236, 1023);
    cfg_push_quantum(160, quantum);
    wait_cfg_sent();
    wait_cycles(MODE_SETTLE);
    deep_queue_phase(what, '{236, 160}, 220, 3, cls, 1'b1);
  endtask

  task automatic run_stream_bank_rate();
    int quanta[3] = '{1, 2, 4};
    foreach (quanta[i]) begin
      stream_bank_phase(CLASS_CPL, quanta[i]);
      stream_bank_phase(CLASS_P, quanta[i]);
    end
  endtask

  // ==========================================================================
  // bank_run_rate: egress rate while completions refill one slot bank
  // ==========================================================================

  // Reads of one function fill the pool with tx_ready low. While they leave
  // at one per cycle, completions of two functions of another PF (quanta 1023
  // and a few beats) enter in strict turn, so the scheduler's loads of the
  // reads decide the slot bank of each of them. The completions have no
  // credits until the last read has left. They are then opened, and each
  // function is kept as deep as it was, which leaves the pool nearly full.
  // Every window of 1,000 cycles must send 990 TLPs, and dma_ready may fall
  // for one cycle at a time under TLPs started with room, as in room_ready.
  int bank_run_slowest = 1 << 30;

  task automatic bank_run_phase(int read_func, int first, int second, int quantum, int reads);
    int    funcs[$];
    int    classes[$];
    int    least[$];
    int    turn;
    int    waited;
    int    fewest;
    int    most;
    int    picks;
    int    slowest;
    string what;
    what = $sformatf("%0d reads of function %0d, completions of functions %0d and %0d with quanta 1023 and %0d",
                     reads, read_func, first, second, quantum);

    // Both resets fall between the clock edges
    @(negedge core_clk);
    #(0.17);
    credits_ample();
    fc_class_on = 3'b000;
    tx_stop     = 1'b1;
    start_up();

    // Posted and non-posted credits ample, one completion update of none
    fc_class_on = 3'b011;
    for (int c = 0; c < 3; c++)
      fc_dirty[c] = 1'b1;
    fc_send(CLASS_CPL, 0, 0);

    cfg_push_quantum(read_func, 1023);
    cfg_push_quantum(first, 1023);
    cfg_push_quantum(second, quantum);
    wait_cfg_sent();
    wait_cycles(MODE_SETTLE);

    room_what       = what;
    ready_low_run   = 0;
    ready_low_most  = 0;
    ready_low_count = 0;
    ready_low_over  = 0;
    room_watch      = 1'b1;

    // Reads with tx_ready low
    for (int n = 0; n < reads; n++)
      src_push(read_func, CLASS_NP, 0);
    wait_waiting(reads, 4 * reads);
    if (func_waiting[read_func] != reads)
      fail($sformatf("%s: %0d of the reads entered", what, func_waiting[read_func]));

    // Reads leave while completions enter in strict turn
    tx_stop = 1'b0;
    turn    = 0;
    waited  = 0;
    while (func_waiting[read_func] > 0 && waited < 4 * reads) begin
      while (src_q.size() < 4) begin
        src_push((turn % 2 == 0) ? first : second, CLASS_CPL, 0);
        turn++;
      end
      @(posedge core_clk);
      #(0.05);
      waited++;
    end
    src_clear();
    if (func_waiting[read_func] > 0)
      fail($sformatf("%s: %0d reads still queued after %0d cycles", what, func_waiting[read_func], waited));
    $display("  %s: reads gone after %0d cycles, %0d and %0d completions queued", what, waited,
             func_waiting[first], func_waiting[second]);

    // Completion credits, both functions kept as deep as they are
    funcs   = '{first, second};
    classes = '{CLASS_CPL, CLASS_CPL};
    least   = '{func_waiting[first], func_waiting[second]};
    fc_class_on = 3'b111;
    fc_dirty[CLASS_CPL] = 1'b1;
    repeat (20) begin
      @(posedge core_clk);
      #(0.05);
      keep_backlog(funcs, classes, least, 8);
    end
    fewest  = 1 << 30;
    most    = 0;
    slowest = 1 << 30;
    for (int window = 0; window < 3; window++) begin
      stat_clear();
      repeat (1000) begin
        @(posedge core_clk);
        #(0.05);
        keep_backlog(funcs, classes, least, 8);
        fewest = (func_waiting[first] < fewest) ? func_waiting[first] : fewest;
        fewest = (func_waiting[second] < fewest) ? func_waiting[second] : fewest;
        most   = (db.size() > most) ? db.size() : most;
      end
      picks   = per_kcycle(stat_tx_tlps);
      slowest = (picks < slowest) ? picks : slowest;
      rate_check($sformatf("%s, window %0d", what, window), picks);
    end
    room_watch = 1'b0;
    bank_run_slowest = (slowest < bank_run_slowest) ? slowest : bank_run_slowest;

    // A rate measured on a queue that ran dry says nothing
    if (fewest < 16)
      fail($sformatf("%s: a queue ran down to %0d TLPs", what, fewest));
    $display("  %s: at least %0d TLPs per 1000 cycles, %0d or more queued in each function, at most %0d slots held",
             what, slowest, fewest, most);
    $display("  %s: dma_ready low in %0d cycles under TLPs started with room, longest %0d", what, ready_low_count,
             ready_low_most);
    src_clear();
    drain(8000, what);
  endtask

  task automatic run_bank_run_rate();
    bank_run_slowest = 1 << 30;
    bank_run_phase(45, 14, 146, 2, 438);
    bank_run_phase(7, 200, 36, 4, 420);
    bank_run_phase(90, 121, 33, 1, 404);
    bank_run_phase(230, 59, 187, 3, 440);
    bank_run_phase(129, 52, 248, 2, 400);
    $display("  bank_run_rate: lowest window %0d TLPs per 1000 cycles", bank_run_slowest);
  endtask

  // ==========================================================================
  // core_reset_word: a core reset just before a configuration word is taken
  // ==========================================================================

  // cfg_pkt_ready has 1.6 ns of output budget (integration notes, section 5),
  // so a change of the port within that time before a cfg_clk edge reaches
  // the source's flop only after the edge. The source judges the edge by the
  // value that the port held before such a change.
  localparam real CFG_READY_BUDGET_NS = 1.6;

  real  cfg_ready_changed_ns = -100.0;
  logic cfg_ready_held       = 1'b0;
  logic cfg_ready_now        = 1'b0;

  always @(cfg_pkt_ready) begin
    cfg_ready_held       = cfg_ready_now;
    cfg_ready_now        = cfg_pkt_ready;
    cfg_ready_changed_ns = $realtime;
  end

  function automatic logic cfg_ready_at_source(real edge_ns);
    return (edge_ns - cfg_ready_changed_ns <= CFG_READY_BUDGET_NS) ? cfg_ready_held : cfg_ready_now;
  endfunction

  // The source takes the word at the edge as it sees the port. A word taken
  // at the port is already counted by the source model. The packet of a word
  // that only the source saw taken was cut by the core reset, so the bench
  // discards it whole.
  task automatic source_edge(real edge_ns, output bit taken);
    #(edge_ns - $realtime + 0.01);
    taken = cfg_taken;
    if (taken)
      return;
    taken = cfg_rst_n && cfg_pkt_valid && cfg_ready_at_source(edge_ns) === 1'b1;
    if (!taken)
      return;
    void'(cfg_q.pop_front());
    cfg_taken = 1'b1;
    cfg_words_taken++;
    cfg_src_in_packet = !cfg_pkt_last;
    cfgd_discard = 1'b1;
    cfg_decode(cfg_pkt_data, cfg_pkt_last);
  endtask

  // The word at the edge is the data word of a quantum packet for function 20,
  // or its header. The data word reads as a credit-modes header with P header
  // credits infinite.
  task automatic reset_word_point(bit at_header, real offset_ns, real length_ns);
    logic [31:0] header;
    logic [31:0] data;
    logic [31:0] target;
    int unsigned probe;
    bit          taken;
    real         edge_ns;
    string       word;
    string       what;
    word   = at_header ? "header" : "last word";
    what   = $sformatf("core reset %0.2f ns before the edge of the packet's %s, %0.1f ns long", offset_ns, word,
                       length_ns);
    header = {8'h01, 8'd20, 7'h0, 9'd1};
    data   = 32'h0300_0001;
    target = at_header ? header : data;
    wait_idle(10);

    // The word at the edge, offered with cfg_pkt_ready high
    cfg_push(header, 1'b0);
    cfg_push(data, 1'b1);
    do begin
      @(negedge cfg_clk);
      #(0.01);
    end while (!(cfg_pkt_valid && cfg_pkt_data === target && cfg_pkt_ready === 1'b1));
    edge_ns = $realtime - 0.01 + cfg_period_ns / 2.0;

    // Core reset alone, falling offset_ns before the edge
    fork
      source_edge(edge_ns, taken);
    join_none
    #(edge_ns - offset_ns - 0.17 - $realtime);
    fc_class_on = 3'b110;
    pulse_resets(1'b1, 1'b0, length_ns);
    if (!taken)
      fail($sformatf("%s: the source did not see the word taken", what));

    // Next packet: quantum 9 for function 6
    cfg_push_quantum(6, 9);
    wait_ready();
    fc_send(CLASS_P, 0, 0);
    wait_cfg_ready();
    wait_cfg_sent();
    wait_cycles(MODE_SETTLE);

    // No word applied to another target, and the quantum applies
    probe = push_watch(44, CLASS_P, 0);
    check_probe_waits(probe, what);
    turn_phase($sformatf("%s, quantum 9 after it", what), '{6, 10}, CLASS_NP, 200, 1'b0, 1);
    fc_class_on = 3'b111;
    fc_dirty[CLASS_P] = 1'b1;
    drain(1000, what);
  endtask

  task automatic run_core_reset_word();
    real offset_ns;
    start_up();
    credits_ample();
    for (int step = 0; step < 14; step++) begin
      offset_ns = 0.3 + 1.29 * step / 13.0;
      reset_word_point(1'b0, offset_ns, 8.0 + 0.6 * step);
      reset_word_point(1'b1, offset_ns, 16.0 - 0.6 * step);
    end
  endtask
