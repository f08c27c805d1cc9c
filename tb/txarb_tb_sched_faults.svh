// ============================================================================
// txarb_tb_sched_faults.svh : bench runs on DRR turns, configuration and rates
// ============================================================================

  // ==========================================================================
  // Bounds and helpers
  // ==========================================================================

  // A turn is given the empty latency of the interface specification,
  // section 9, as its longest length in cycles.
  localparam int TURN_CYCLES          = 12;

  // Longest stay of an accepted configuration word before it is applied,
  // under any traffic
  localparam int QUANTUM_APPLY_CYCLES = 1000;

  // Longest wait of a TLP whose function has no posted TLP while posted
  // credits are withheld, far above what random traffic on a served PF gives
  localparam int SPENT_WAIT_LIMIT     = 3000;

  int hold_next = 0;

  task automatic leave_within(int unsigned id, int bound, string what);
    wait_in(id, 400, what);
    if (!was_in(id))
      return;
    while (!was_sent(id) && cycle - in_cycle_of[id] <= bound)
      @(posedge core_clk);
    if (!was_sent(id))
      fail($sformatf("%s: TLP %0d not sent within %0d cycles of its arrival", what, id, bound));
  endtask

  function automatic bit in_flight(int func);
    return func_waiting[func] + func_pending[func] > 0 || (src_busy && src_cur.func == func);
  endfunction

  // Each function of funcs holds one header-only TLP, sent again once it has
  // left
  function automatic void hold_one_each(int funcs[$], int classes[$]);
    int tried;
    int index;
    tried = 0;
    while (src_q.size() < 4 && tried < funcs.size()) begin
      index = hold_next % funcs.size();
      hold_next++;
      tried++;
      if (!in_flight(funcs[index]))
        src_push(funcs[index], classes[index], 0);
    end
  endfunction

  // Each function of funcs holds a header-only write and a read behind it,
  // sent again once both have left
  function automatic void hold_pair_each(int funcs[$]);
    int tried;
    int index;
    tried = 0;
    while (src_q.size() < 4 && tried < funcs.size()) begin
      index = hold_next % funcs.size();
      hold_next++;
      tried++;
      if (!in_flight(funcs[index])) begin
        src_push(funcs[index], CLASS_P, 0);
        src_push(funcs[index], CLASS_NP, 0);
      end
    end
  endfunction

  // Each function of funcs keeps between least and least + spread TLPs of
  // its class queued
  function automatic void keep_backlog(int funcs[$], int classes[$], int least[$], int spread, int bytes = 0);
    foreach (funcs[i]) begin
      if (src_q.size() >= 4)
        break;
      if (func_waiting[funcs[i]] + func_pending[funcs[i]] < least[i] + rnd_below(spread + 1))
        src_push(funcs[i], classes[i], bytes);
    end
  endfunction

  // ==========================================================================
  // blocked_rejoin: a function behind credit-blocked completions of its PF
  // ==========================================================================

  // Function 121 is one of six on PF 1's list whose completions have no
  // credits, so every other turn of the list takes nothing. Its write is
  // taken in its next turn and its read in that turn or the one after, so
  // both leave within two rounds of the list. The bound allows four rounds
  // of six turns.
  task automatic blocked_case(bit interleaved, int delay);
    int          blocked[6] = '{9, 57, 81, 89, 101, 121};
    string       order[2] = '{"function", "interleaved"};
    int unsigned write;
    int unsigned read;
    int          bound;
    int          errors_before;
    int          waited;
    string       what;
    what  = $sformatf("function 121 behind blocked completions in %s order, %0d cycles later",
                      order[interleaved], delay);
    bound = 4 * 6 * TURN_CYCLES;
    errors_before = errors;
    pulse_resets(1'b1, 1'b0, min_reset_ns());
    fc_class_on = 3'b011;
    wait_ready();
    fc_send(CLASS_CPL, 0, 0);

    // Four header-only completions in each function, back to back
    for (int n = 0; n < 4 * 6; n++)
      src_push(interleaved ? blocked[n % 6] : blocked[n / 4], CLASS_CPL, 0);
    wait_waiting(24, 400);
    wait_cycles(delay);
    write = push_watch(121, CLASS_P, 4 * rnd_below(17));
    read  = push_watch(121, CLASS_NP, 0);
    wait_in(read, 200, what);
    wait_cycles(50);

    // Quanta of PFs 1 and 3, more words than the FIFO holds
    cfg_push_quantum(13, 2);
    cfg_push_quantum(17, 5);
    cfg_push_quantum(3, 3);
    cfg_push_quantum(7, 6);
    for (int f = 21; f < 45; f += 4)
      cfg_push_quantum(f, 8);
    leave_within(write, bound, {what, ", write"});
    leave_within(read, bound, {what, ", read"});
    waited = 0;
    while (cfg_q.size() > 0 && waited < QUANTUM_APPLY_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    if (cfg_q.size() > 0)
      fail($sformatf("%s: %0d of 20 quantum words not accepted in %0d cycles", what, cfg_q.size(), waited));

    // The new quanta in force beside the blocked functions
    if (errors == errors_before) begin
      wait_cycles(MODE_SETTLE);
      turn_phase({what, ", functions 13 and 17"}, '{13, 17}, CLASS_P, 400, 1'b0, waiting_tlps);
      turn_phase({what, ", functions 3 and 7"}, '{3, 7}, CLASS_NP, 400, 1'b0, waiting_tlps);
    end

    fc_class_on = 3'b111;
    fc_dirty[CLASS_CPL] = 1'b1;
    src_clear();
    drain(4000, what);
    wait_cfg_sent();
  endtask

  task automatic run_blocked_rejoin();
    int delays[3] = '{50, 10, 80};
    start_up();
    credits_ample();
    foreach (delays[i]) begin
      blocked_case(1'b1, delays[i]);
      blocked_case(1'b0, delays[i]);
      if (errors > 0)
        break;
    end
  endtask

  // ==========================================================================
  // quantum_apply: quantum packets under one enqueue per cycle
  // ==========================================================================

  // The functions of PFs 0 and 2, which share a DRR memory, each hold one
  // header-only TLP. A completion of function 1 waits without credits, and
  // each quantum packet is followed by a credit-mode packet that lets it go.
  // Packets apply in the order received, so the completion leaving shows
  // that the quantum words were applied.
  task automatic run_quantum_apply();
    int          funcs[$];
    int          classes[$];
    int unsigned probe;
    int unsigned accepted;
    int          first;
    int          count;
    string       what;
    for (int k = 0; k < 64; k++) begin
      funcs.push_back(4 * k);
      classes.push_back(k % 2);
      funcs.push_back(4 * k + 2);
      classes.push_back((k + 1) % 2);
    end
    fc_class_on = 3'b011;
    start_up();
    fc_send(CLASS_CPL, 0, 0);
    probe = push_watch(1, CLASS_CPL, 0);

    // One TLP in each function, then 1,000 cycles of load
    tx_stop = 1'b1;
    while (waiting_tlps < 1 + funcs.size()) begin
      @(posedge core_clk);
      hold_one_each(funcs, classes);
    end
    tx_stop = 1'b0;
    repeat (1000) begin
      @(posedge core_clk);
      hold_one_each(funcs, classes);
    end

    for (int packet = 0; packet < 3; packet++) begin
      first = funcs[rnd_below(funcs.size())];
      count = 1 + rnd_below(8);
      what  = $sformatf("quantum packet %0d (%0d words from function %0d) under load", packet, count, first);
      if (was_sent(probe))
        fail($sformatf("%s: completion %0d left without credits", what, probe));

      // Quantum words, then infinite completion credits
      cfg_push({8'h01, first[7:0], 7'h0, 9'(count)}, 1'b0);
      for (int i = 0; i < count; i++)
        cfg_push(32'(2 + rnd_below(20)), i == count - 1);
      cfg_push_modes(6'b110000);
      accepted = cycle;
      while ((cfg_q.size() > 0 || cfg_pkt_valid) && cycle - accepted < QUANTUM_APPLY_CYCLES) begin
        @(posedge core_clk);
        hold_one_each(funcs, classes);
      end
      if (cfg_q.size() > 0) begin
        fail($sformatf("%s: %0d words not accepted in %0d cycles", what, cfg_q.size(), QUANTUM_APPLY_CYCLES));
        break;
      end
      accepted = cycle;
      while (!was_sent(probe) && cycle - accepted < QUANTUM_APPLY_CYCLES + MODE_SETTLE) begin
        @(posedge core_clk);
        hold_one_each(funcs, classes);
      end
      if (!was_sent(probe)) begin
        fail($sformatf("%s: the credit modes behind it not applied within %0d cycles of their acceptance", what,
                       QUANTUM_APPLY_CYCLES + MODE_SETTLE));
        break;
      end

      // Finite modes again, a new completion, and a while of load
      cfg_push_modes(6'b000000);
      accepted = cycle;
      while (cycle - accepted < QUANTUM_APPLY_CYCLES / 2) begin
        @(posedge core_clk);
        hold_one_each(funcs, classes);
        if (cycle - accepted == MODE_SETTLE)
          probe = push_watch(5 + 4 * packet, CLASS_CPL, 0);
      end
    end

    src_clear();
    wait_cfg_sent();
    fc_class_on = 3'b111;
    fc_dirty[CLASS_CPL] = 1'b1;
    drain(4000, "quantum packets under load");
  endtask

  // ==========================================================================
  // read_behind_writes: reads among a stream of posted writes of a function
  // ==========================================================================

  // Functions 88 + pf and 92 + pf keep 24 to 30 writes of 1 to 3 beats
  // queued at the default quantum, so a round of the PF takes at most the two
  // quanta and the last TLP of each turn, 20 beats, one per cycle. A read, or
  // a completion without RO, of function 88 + pf must leave within four such
  // rounds of the last write that arrived before it, and the empty latency
  // after that. Reads may also be sent among the writes in place of some,
  // or just ahead of each one that is measured. With function 88 + pf alone
  // on its PF, a turn may hold the quanta of several, up to the deficit's
  // 2,047 beats, so a read is given two such turns and the first write of
  // the next. The writes then go on until the first read has had that long.
  task automatic behind_writes(int cls, int read_pct = 0, int pf = 2, int reads_ahead = 0, bit alone = 1'b0);
    string       kinds[3] = '{"write", "read", "completion"};
    int          reader = 88 + pf;
    int          funcs[$] = '{reader, reader + 4};
    int unsigned writes[$];
    int unsigned reads[$];
    int unsigned next_read;
    int unsigned last_write;
    int unsigned writes_end;
    int          bound;
    int          later;
    int          bytes;
    string       what;
    bound = 4 * (2 * 8 + 2 * 2) + TURN_CYCLES;
    if (alone) begin
      funcs = '{reader};
      bound = 2 * 2047 + 3 + TURN_CYCLES;
    end

    // Writes kept queued, eight reads among them
    next_read = cycle + 500;
    writes_end = next_read + bound + 500;
    while (reads.size() < 8 || cycle < next_read || (alone && cycle < writes_end)) begin
      @(posedge core_clk);
      foreach (funcs[i]) begin
        if (src_q.size() < 4 && func_waiting[funcs[i]] + func_pending[funcs[i]] < 24 + rnd_below(7)) begin
          bytes = 4 * (1 + rnd_below(44));
          if (funcs[i] == reader && read_pct > 0 && rnd_below(100) < read_pct)
            src_push(reader, CLASS_NP, 0);
          else if (funcs[i] == reader)
            writes.push_back(push_watch(reader, CLASS_P, bytes));
          else
            src_push(funcs[i], CLASS_P, bytes);
        end
      end
      if (cycle >= next_read && reads.size() < 8) begin
        repeat (reads_ahead)
          src_push(reader, CLASS_NP, 0);
        reads.push_back(push_watch(reader, cls, 0));
        writes.push_back(push_watch(reader, CLASS_P, 4 * (1 + rnd_below(44))));
        next_read = cycle + 300 + rnd_below(501);
      end
    end
    src_clear();
    drain(20000, $sformatf("%ss among posted writes", kinds[cls]));

    // Each read against the writes of its function that arrived before it
    foreach (reads[r]) begin
      what = $sformatf("%s %0d of function %0d", kinds[cls], r, reader);
      if (!was_sent(reads[r]))
        continue;
      last_write = 0;
      later      = 0;
      foreach (writes[i]) begin
        if (!was_sent(writes[i]))
          continue;
        if (arrival_of[writes[i]] < arrival_of[reads[r]])
          last_write = (sop_cycle_of[writes[i]] > last_write) ? sop_cycle_of[writes[i]] : last_write;
        else if (sop_cycle_of[writes[i]] < sop_cycle_of[reads[r]])
          later++;
      end
      if (sop_cycle_of[reads[r]] > last_write + bound) begin
        fail($sformatf("%s (TLP %0d, arrival %0d) left %0d cycles after the last earlier write, after %0d later writes",
                       what, reads[r], arrival_of[reads[r]], sop_cycle_of[reads[r]] - last_write, later));
        break;
      end else
        $display("  %s left %0d cycles after the last earlier write, bound %0d", what,
                 sop_cycle_of[reads[r]] - last_write, bound);
    end
  endtask

  task automatic run_read_behind_writes();
    start_up();
    credits_ample();
    behind_writes(CLASS_NP);
  endtask

  task automatic run_completion_behind_writes();
    start_up();
    credits_ample();
    behind_writes(CLASS_CPL);
    behind_writes(CLASS_CPL, 30);
  endtask

  // ==========================================================================
  // completion_behind_reads: completions behind writes and reads, every PF
  // ==========================================================================

  // Each completion arrives right behind six reads of its function, all of
  // them behind its writes. A read and a completion that the writes hold
  // back are both loaded in the function's next turn, the read first, and
  // the reads then leave one per turn. The completion may pass them, so it
  // must still leave within the bound of behind_writes and not wait for the
  // six. Each PF's engine makes its own order checks, so every PF is run.
  task automatic run_completion_behind_reads();
    start_up();
    credits_ample();
    for (int pf = 0; pf < 4; pf++)
      behind_writes(CLASS_CPL, 0, pf, 6);
  endtask

  // ==========================================================================
  // turn_backpressure: DRR turns with tx_ready low in 30% of the cycles
  // ==========================================================================

  // Three functions of PF 3 with quanta 8, 3 and 12 keep their quantum and
  // 16 to 22 header-only TLPs of one class queued. Each TLP costs one beat,
  // so every turn takes exactly its quantum, however the egress stalls.
  task automatic turn_backpressure_phase(int cls);
    int    funcs[$] = '{243, 247, 251};
    int    classes[$];
    int    least[$];
    int    fill;
    int    fewest;
    string what;
    what = $sformatf("class %0d turns of PF 3 with tx_ready at 70%%", cls);
    fill = 0;
    foreach (funcs[i]) begin
      classes.push_back(cls);
      least.push_back(exp_quantum[funcs[i]] + 16);
      fill += exp_quantum[funcs[i]] + 16;
    end

    // Backlogs before the egress opens
    tx_stop = 1'b1;
    while (waiting_tlps < fill) begin
      @(posedge core_clk);
      keep_backlog(funcs, classes, least, 6);
    end
    tx_stop = 1'b0;
    tx_ready_pct = 70;
    repeat (50) begin
      @(posedge core_clk);
      keep_backlog(funcs, classes, least, 6);
    end

    // Record with every backlog above its quantum
    for (int p = 0; p < 4; p++)
      turn_order[p].delete();
    turn_record = 1'b1;
    fewest      = 1 << 30;
    repeat (1500) begin
      @(posedge core_clk);
      keep_backlog(funcs, classes, least, 6);
      foreach (funcs[i])
        fewest = (func_waiting[funcs[i]] - exp_quantum[funcs[i]] < fewest) ? func_waiting[funcs[i]] -
                 exp_quantum[funcs[i]] : fewest;
    end
    turn_record = 1'b0;
    if (fewest < 0)
      fail($sformatf("%s: a function ran down to %0d TLPs below its quantum", what, -fewest));
    check_turns(what, 3, 20);
    src_clear();
    tx_ready_pct = 100;
    drain(4000, what);
  endtask

  task automatic run_turn_backpressure();
    start_up();
    credits_ample();
    cfg_push_quantum(243, 8);
    cfg_push_quantum(247, 3);
    cfg_push_quantum(251, 12);
    wait_cfg_sent();
    wait_cycles(MODE_SETTLE);
    for (int cls = 0; cls < 3; cls++)
      turn_backpressure_phase(cls);
  endtask

  // ==========================================================================
  // short_turns: turns of one and two TLPs
  // ==========================================================================

  // Two functions of each PF, with quanta 1 and 2, end their turns every one
  // or two cycles. While one of them waits to rejoin the list after its
  // turn, it is still backlogged, so the other is not alone on its PF and
  // each turn takes exactly its quantum.
  task automatic run_short_turns();
    start_up();
    credits_ample();
    cfg_push({8'h01, 8'd0, 7'h0, 9'd8}, 1'b0);
    for (int f = 0; f < 8; f++)
      cfg_push((f < 4) ? 32'd1 : 32'd2, f == 7);
    wait_cfg_sent();
    wait_cycles(MODE_SETTLE);
    for (int pf = 0; pf < 4; pf++)
      turn_phase($sformatf("quanta 1 and 2, functions %0d and %0d", pf, pf + 4), '{pf, pf + 4}, pf % 3, 400, 1'b0);
  endtask

  // ==========================================================================
  // short_turns_beside: short turns beside single TLPs of other functions
  // ==========================================================================

  // As in short_turns, functions pf and pf + 4 take turns of one and two
  // TLPs of one class, while six more functions of the PF now and then hold
  // one header-only TLP of that class. Their turns fill the engine's
  // contexts, and when their TLPs have left, the function that waits to
  // rejoin the list after its turn may be the only other one that still
  // has a TLP. It is backlogged, so the front is not alone and still takes
  // exactly its quantum. Whether a function can take anything is decided by
  // class, so every class is run in every PF.
  task automatic short_turns_beside_phase(int pf, int cls);
    int    funcs[$];
    int    classes[$];
    int    least[$];
    int    singles[$];
    int    single_classes[$];
    string what;
    what    = $sformatf("quanta 1 and 2 beside single TLPs, functions %0d and %0d, class %0d", pf, pf + 4, cls);
    funcs   = '{pf, pf + 4};
    classes = '{cls, cls};
    least   = '{8, 8};
    for (int k = 2; k < 8; k++) begin
      singles.push_back(pf + 4 * k);
      single_classes.push_back(cls);
    end

    // Backlogs before the egress opens
    tx_stop = 1'b1;
    while (waiting_tlps < 16) begin
      @(posedge core_clk);
      keep_backlog(funcs, classes, least, 4);
    end
    tx_stop = 1'b0;
    repeat (50) begin
      @(posedge core_clk);
      keep_backlog(funcs, classes, least, 4);
    end

    // Record, with a single TLP offered in one cycle of five
    for (int p = 0; p < 4; p++)
      turn_order[p].delete();
    turn_record = 1'b1;
    repeat (1000) begin
      @(posedge core_clk);
      keep_backlog(funcs, classes, least, 4);
      if (rnd_below(5) == 0)
        hold_one_each(singles, single_classes);
    end
    turn_record = 1'b0;
    check_turns(what, pf, 100, funcs);
    src_clear();
    drain(4000, what);
  endtask

  task automatic run_short_turns_beside();
    start_up();
    credits_ample();
    cfg_push({8'h01, 8'd0, 7'h0, 9'd8}, 1'b0);
    for (int f = 0; f < 8; f++)
      cfg_push((f < 4) ? 32'd1 : 32'd2, f == 7);
    wait_cfg_sent();
    wait_cycles(MODE_SETTLE);
    for (int pf = 0; pf < 4; pf++)
      for (int cls = 0; cls < 3; cls++)
        short_turns_beside_phase(pf, cls);
  endtask

  // ==========================================================================
  // pick_rate: decisions per 1,000 cycles and PF shares, header-only
  // ==========================================================================

  task automatic rate_check(string what, int picks);
    $display("  %s: %0d TLPs per 1000 cycles", what, picks);
    if (picks < 990)
      fail($sformatf("%s: %0d picks per 1000 cycles, below 990", what, picks));
  endtask

  // In each round a PF takes up to 16 times its weight in beats, plus the
  // remainder of one TLP, one beat here. A PF that stays backlogged keeps
  // within one such round of its due share of the beats.
  task automatic run_pick_rate();
    int funcs[$];
    int classes[$];
    int least[$];
    int weights[4] = '{1, 1, 4, 1};
    int total;
    int due;
    start_up();
    credits_ample();

    // One read in each function of PF 1, sent again as it leaves
    for (int k = 0; k < 64; k++) begin
      funcs.push_back(1 + 4 * k);
      classes.push_back(CLASS_NP);
    end
    tx_stop = 1'b1;
    while (waiting_tlps < 64) begin
      @(posedge core_clk);
      hold_one_each(funcs, classes);
    end
    tx_stop = 1'b0;
    repeat (200) begin
      @(posedge core_clk);
      hold_one_each(funcs, classes);
    end
    stat_clear();
    repeat (1000) begin
      @(posedge core_clk);
      hold_one_each(funcs, classes);
    end
    rate_check("one read in each function of PF 1", per_kcycle(stat_tx_tlps));
    src_clear();
    drain(4000, "one read in each function of PF 1");

    // Two functions of PF 2, 40 to 60 TLPs each
    funcs   = '{6, 10};
    classes = '{CLASS_NP, CLASS_NP};
    least   = '{40, 40};
    tx_stop = 1'b1;
    while (waiting_tlps < 90) begin
      @(posedge core_clk);
      keep_backlog(funcs, classes, least, 20);
    end
    tx_stop = 1'b0;
    repeat (200) begin
      @(posedge core_clk);
      keep_backlog(funcs, classes, least, 20);
    end
    stat_clear();
    repeat (1000) begin
      @(posedge core_clk);
      keep_backlog(funcs, classes, least, 20);
    end
    rate_check("two functions of PF 2", per_kcycle(stat_tx_tlps));
    src_clear();
    drain(4000, "two functions of PF 2");

    // Weights 1, 1, 4, 1 with PF 0 idle, a writer and a reader in PFs 1 to 3
    cfg_push_weights(weights[0], weights[1], weights[2], weights[3]);
    wait_cfg_sent();
    wait_cycles(MODE_SETTLE);
    funcs.delete();
    classes.delete();
    least.delete();
    for (int pf = 1; pf < 4; pf++) begin
      funcs.push_back(pf + 4);
      classes.push_back(CLASS_P);
      funcs.push_back(pf + 8);
      classes.push_back(CLASS_NP);
      least.push_back(24);
      least.push_back(24);
    end
    tx_stop = 1'b1;
    while (waiting_tlps < 6 * 24) begin
      @(posedge core_clk);
      keep_backlog(funcs, classes, least, 8);
    end
    tx_stop = 1'b0;
    repeat (300) begin
      @(posedge core_clk);
      keep_backlog(funcs, classes, least, 8);
    end
    stat_clear();
    repeat (3000) begin
      @(posedge core_clk);
      keep_backlog(funcs, classes, least, 8);
    end
    if (stat_min_waiting < 6 * 8)
      fail($sformatf("weighted PFs: only %0d TLPs waiting at the least", stat_min_waiting));
    total = stat_pf_beats[1] + stat_pf_beats[2] + stat_pf_beats[3];
    for (int pf = 1; pf < 4; pf++) begin
      due = total * weights[pf] / (weights[1] + weights[2] + weights[3]);
      check_near($sformatf("PF %0d of weight %0d", pf, weights[pf]), stat_pf_beats[pf], due, 16 * weights[pf] + 1);
    end
    src_clear();
    drain(4000, "weighted PFs");
  endtask

  // ==========================================================================
  // posted_read_rate: a write and a read behind it in each function
  // ==========================================================================

  // Every function of the PF holds two header-only TLPs, and each read waits
  // only for the write ahead of it in its function. The PF is backlogged
  // throughout, so the block makes one decision in nearly every cycle.
  task automatic posted_read_rate_phase(int pf);
    int    funcs[$];
    string what;
    what = $sformatf("a write and a read in each function of PF %0d", pf);
    for (int k = 0; k < 64; k++)
      funcs.push_back(pf + 4 * k);
    tx_stop = 1'b1;
    while (waiting_tlps < 2 * 64) begin
      @(posedge core_clk);
      hold_pair_each(funcs);
    end
    tx_stop = 1'b0;
    repeat (200) begin
      @(posedge core_clk);
      hold_pair_each(funcs);
    end
    stat_clear();
    repeat (1000) begin
      @(posedge core_clk);
      hold_pair_each(funcs);
    end
    rate_check(what, per_kcycle(stat_tx_tlps));
    src_clear();
    drain(4000, what);
  endtask

  task automatic run_posted_read_rate();
    start_up();
    credits_ample();
    for (int pf = 0; pf < 4; pf++)
      posted_read_rate_phase(pf);
  endtask

  // ==========================================================================
  // read_alone_writes: reads of a function alone on its PF among its writes
  // ==========================================================================

  task automatic run_read_alone_writes();
    start_up();
    credits_ample();
    behind_writes(CLASS_NP, 0, 2, 0, 1'b1);
  endtask

  // ==========================================================================
  // deficit_fill: a long quantum after a fill with tx_ready low
  // ==========================================================================

  // The first run of function 61 may also hold TLPs of earlier turns that
  // emptied its queue during the fill. Those were all taken before tx_ready
  // rose, so they fit in the window and the egress port.
  localparam int FILL_SLACK = 8;

  // Functions 61 (quantum 1023) and 165 (quantum 1) of PF 1 fill their
  // completion queues in turn with header-only TLPs while tx_ready is low,
  // then stay backlogged. Every turn takes exactly its quantum, since no
  // turn ends with deficit left while its queue holds one-beat TLPs.
  task automatic run_deficit_fill();
    int    funcs[$] = '{61, 165};
    int    classes[$] = '{CLASS_CPL, CLASS_CPL};
    int    least[$];
    int    runs[$];
    int    lengths[$];
    int    limit;
    int    whole;
    int    fewest;
    int    waited;
    int    errors_before;
    bit    seen[int];
    string what;
    what = "completions of functions 61 and 165 after a fill";
    errors_before = errors;
    start_up();
    credits_ample();
    cfg_push_quantum(61, 1023);
    cfg_push_quantum(165, 1);
    wait_cfg_sent();
    wait_cycles(MODE_SETTLE);

    // Fill in turn, egress stopped
    for (int p = 0; p < 4; p++) begin
      turn_order[p].delete();
      turn_cycle[p].delete();
    end
    turn_record = 1'b1;
    tx_stop     = 1'b1;
    least       = '{210, 210};
    waited      = 0;
    while (waiting_tlps < 420 && waited < 4000) begin
      @(posedge core_clk);
      keep_backlog(funcs, classes, least, 0);
      waited++;
    end

    // Both kept backlogged
    tx_stop = 1'b0;
    least   = '{200, 200};
    fewest  = 1 << 30;
    repeat (4500) begin
      @(posedge core_clk);
      keep_backlog(funcs, classes, least, 20);
      foreach (funcs[i])
        fewest = (func_waiting[funcs[i]] < fewest) ? func_waiting[funcs[i]] : fewest;
    end
    turn_record = 1'b0;
    if (fewest < 100)
      fail($sformatf("%s: a function ran down to %0d waiting TLPs", what, fewest));

    // Runs of PF 1, the last one cut
    foreach (turn_order[1][i]) begin
      if (runs.size() > 0 && runs[runs.size() - 1] == turn_order[1][i])
        lengths[lengths.size() - 1]++;
      else begin
        runs.push_back(turn_order[1][i]);
        lengths.push_back(1);
      end
    end
    whole = 0;
    for (int i = 0; i + 1 < runs.size(); i++) begin
      limit = exp_quantum[runs[i]];
      if (!seen.exists(runs[i]))
        limit += FILL_SLACK;
      else if (runs[i] == 61)
        whole++;
      if (lengths[i] > limit || (seen.exists(runs[i]) && lengths[i] != limit)) begin
        fail($sformatf("%s: turn %0d of PF 1 took %0d TLPs of function %0d, whose quantum is %0d beats%s", what, i,
                       lengths[i], runs[i], exp_quantum[runs[i]], seen.exists(runs[i]) ? "" : " (first turn)"));
        break;
      end
      seen[runs[i]] = 1'b1;
    end
    if (errors == errors_before && whole < 2)
      fail($sformatf("%s: only %0d whole turns of function 61 seen", what, whole));
    else if (errors == errors_before)
      $display("  %s: %0d turns of function 61, each its quantum", what, whole);
    src_clear();
    drain(4000, what);
  endtask

  // ==========================================================================
  // class_pair_rate: two functions of a PF, each in a class of its own
  // ==========================================================================

  task automatic run_class_pair_rate();
    int    pairs[3][2] = '{'{CLASS_P, CLASS_CPL}, '{CLASS_NP, CLASS_CPL}, '{CLASS_P, CLASS_NP}};
    int    funcs[$];
    int    classes[$];
    int    least[$] = '{40, 40};
    string what;
    start_up();
    credits_ample();
    for (int pf = 0; pf < 4; pf++) begin
      for (int k = 0; k < 3; k++) begin
        funcs   = '{pf + 8, pf + 12};
        classes = '{pairs[k][0], pairs[k][1]};
        what    = $sformatf("function %0d in class %0d and %0d in class %0d", funcs[0], classes[0], funcs[1],
                            classes[1]);
        tx_stop = 1'b1;
        while (waiting_tlps < 90) begin
          @(posedge core_clk);
          keep_backlog(funcs, classes, least, 20);
        end
        tx_stop = 1'b0;
        repeat (200) begin
          @(posedge core_clk);
          keep_backlog(funcs, classes, least, 20);
        end
        stat_clear();
        repeat (1000) begin
          @(posedge core_clk);
          keep_backlog(funcs, classes, least, 20);
        end
        rate_check(what, per_kcycle(stat_tx_tlps));
        src_clear();
        drain(4000, what);
      end
    end
  endtask

  // ==========================================================================
  // posted_withheld: reads and completions while posted credits are withheld
  // ==========================================================================

  // A TLP that no write holds is given two rounds of a full list of its PF,
  // 64 turns of at most 9 beats, at a quarter of the egress beats and with
  // tx_ready high in 40% of the cycles.
  localparam int WITHHELD_BOUND = 2 * 64 * 9 * 4 * 100 / 40;

  // Reads and completions of functions with writes stay in the pool with the
  // writes. At most this many are kept there, so that with the 194 writes
  // they hold at most 322 cells and the NP room of the class room rules
  // comes back once the other TLPs have left.
  localparam int WITHHELD_HELD  = 128;

  // Sent TLPs leave the list, and one that waits too long is reported once.
  function automatic void withheld_check(ref int unsigned free_ids[$], ref int longest, ref bit late,
                                         input int unsigned last_out);
    int unsigned id;
    int          waited;
    for (int i = free_ids.size() - 1; i >= 0; i--) begin
      id = free_ids[i];
      if (was_sent(id)) begin
        waited  = sop_cycle_of[id] - in_cycle_of[id];
        longest = (waited > longest) ? waited : longest;
        free_ids.delete(i);
      end else if (!late && was_in(id) && cycle - in_cycle_of[id] > WITHHELD_BOUND) begin
        fail($sformatf("posted credits withheld: TLP %0d (function %0d of PF %0d, class %0d), which no write holds, still queued %0d cycles after its arrival in cycle %0d, with %0d TLPs queued and the last TLP sent in cycle %0d",
                       id, db[id].func, db[id].func % 4, db[id].cls, cycle - in_cycle_of[id], in_cycle_of[id],
                       waiting_tlps, last_out));
        late = 1'b1;
      end
    end
  endfunction

  // After one credit update per class, the posted limits stay at 0 and the
  // others are topped up every 16 cycles. 194 single-beat writes wait in a
  // random 30% of the functions, then single-beat reads and completions of
  // any function follow, two at a time, with tx_ready high in 40 to 95% of
  // the cycles, and those of functions with writes up to WITHHELD_HELD in
  // the block. TLPs of functions without a write must keep leaving.
  task automatic run_posted_withheld();
    bit          writer[256];
    int          writers[$];
    int unsigned free_ids[$];
    int          func;
    int          cls;
    int          bytes;
    bit          ro;
    int unsigned start;
    int          longest;
    bit          late;
    int unsigned sent_seen;
    int unsigned last_out;
    int          held;
    string       what;
    what = "posted credits withheld";
    start_up();
    credits_ample();
    pulse_resets(1'b1, 1'b0, min_reset_ns());
    fc_class_on = 3'b110;
    fc_refresh  = 16;
    wait_ready();
    fc_send(CLASS_P, 0, 0);

    // Writes without credits
    for (int f = 0; f < 256; f++) begin
      writer[f] = rnd_below(100) < 30;
      if (writer[f])
        writers.push_back(f);
    end
    for (int i = 0; i < 194; i++)
      src_push(writers[rnd_below(writers.size())], CLASS_P, 4 * rnd_below(17));
    wait_waiting(194, 2000);

    // Reads and completions
    src_lookahead = 2;
    start     = cycle;
    longest   = 0;
    late      = 1'b0;
    sent_seen = total_sent;
    last_out  = cycle;
    while (cycle - start < 39000 && !late) begin
      @(posedge core_clk);
      if (total_sent != sent_seen) begin
        sent_seen = total_sent;
        last_out  = cycle;
      end
      if ((cycle - start) % 1000 == 0)
        tx_ready_pct = 40 + rnd_below(56);
      held = -194;
      foreach (writers[i])
        held += func_waiting[writers[i]] + func_pending[writers[i]];
      while (src_q.size() < 2) begin
        do
          func = rnd_below(256);
        while (writer[func] && held >= WITHHELD_HELD);
        held  += writer[func];
        cls   = (rnd_below(2) == 0) ? CLASS_NP : CLASS_CPL;
        ro    = (cls == CLASS_CPL) ? 1'(rnd()) : 1'b0;
        bytes = 4 * rnd_below(17);
        if (writer[func])
          src_push(func, cls, bytes, ro);
        else
          free_ids.push_back(push_watch(func, cls, bytes, ro));
      end
      if (cycle % 16 == 0)
        withheld_check(free_ids, longest, late, last_out);
    end

    // The last free TLPs, writes still without credits
    src_clear();
    while (src_busy)
      @(posedge core_clk);
    for (int i = free_ids.size() - 1; i >= 0; i--)
      if (!was_in(free_ids[i]))
        free_ids.delete(i);
    while (free_ids.size() > 0 && !late) begin
      @(posedge core_clk);
      if (total_sent != sent_seen) begin
        sent_seen = total_sent;
        last_out  = cycle;
      end
      if (cycle % 16 == 0)
        withheld_check(free_ids, longest, late, last_out);
    end
    if (!late)
      $display("  %s: TLPs of functions without writes left at most %0d cycles after arrival, bound %0d", what,
               longest, WITHHELD_BOUND);

    fc_class_on = 3'b111;
    fc_dirty[CLASS_P] = 1'b1;
    tx_ready_pct = 100;
    drain(20000, what);
  endtask

  // ==========================================================================
  // refill_order: a function that refills beside two backlogged ones
  // ==========================================================================

  // Function 178 joins the list three cycles after its TLP enters. One cycle
  // more is allowed, because a later join only loosens the rule.
  localparam int REFILL_JOIN = 4;

  // Only a build that sees the decisions judges the order, so the sign-off
  // bench keeps the short run.
`ifdef TXARB_TB_DECISIONS
  localparam int REFILL_CYCLES = 50000;
`else
  localparam int REFILL_CYCLES = 8000;
`endif

  // Functions 98 (quantum 9) and 214 (quantum 8) of PF 2 stay backlogged
  // with header-only completions, and 178 (quantum 4) sends bursts of one to
  // eight, each 0 to 24 cycles after its last TLP left, while tx_ready is low
  // in random cycles and runs. A function that refills joins the end of the
  // list, so after the turn in progress only the other function's turn may
  // come before its own.
  task automatic run_refill_order();
    int          funcs[$] = '{98, 214};
    int          classes[$] = '{CLASS_CPL, CLASS_CPL};
    int          least[$] = '{21, 21};
    int unsigned firsts[$];
    int unsigned start;
    int          gap;
    int          low;
    int          fewest;
    int          first;
    int          found;
    int unsigned joined;
    int          length;
    bit          in_turn[int];
    int          begun[int];
    int          checked;
    int          errors_before;
    string       turns;
    string       what;
    what = "function 178 refilling beside 98 and 214";
    errors_before = errors;
    start_up();
    credits_ample();
    cfg_push_quantum(98, 9);
    cfg_push_quantum(214, 8);
    cfg_push_quantum(178, 4);
    wait_cfg_sent();
    wait_cycles(MODE_SETTLE);

    // Backlogs before the egress opens
    tx_stop = 1'b1;
    while (waiting_tlps < 42) begin
      @(posedge core_clk);
      keep_backlog(funcs, classes, least, 6);
    end
    tx_stop = 1'b0;
    repeat (50) begin
      @(posedge core_clk);
      keep_backlog(funcs, classes, least, 6);
    end

    // Record with bursts and tx_ready low at random
    for (int p = 0; p < 4; p++) begin
      turn_order[p].delete();
      turn_cycle[p].delete();
    end
    turn_record = 1'b1;
    fewest      = 1 << 30;
    gap         = -1;
    low         = 0;
    start       = cycle;
    if (!$value$plusargs("refill_cycles=%d", length))
      length = REFILL_CYCLES;
    while (cycle - start < length) begin
      @(posedge core_clk);
      keep_backlog(funcs, classes, least, 6);
      foreach (funcs[i])
        fewest = (func_waiting[funcs[i]] < fewest) ? func_waiting[funcs[i]] : fewest;
      if ((cycle - start) % 500 == 0)
        tx_ready_pct = 40 + rnd_below(56);
      if (low > 0)
        low--;
      else if (rnd_below(64) == 0)
        low = 1 + rnd_below(12);
      tx_stop = low > 0;
      if (!in_flight(178)) begin
        if (gap < 0)
          gap = rnd_below(25);
        if (gap > 0)
          gap--;
        else begin
          firsts.push_back(push_watch(178, CLASS_CPL, 0));
          repeat (rnd_below(8))
            src_push(178, CLASS_CPL, 0);
          gap = -1;
        end
      end
    end
    turn_record = 1'b0;
    tx_stop     = 1'b0;
    if (fewest < 9)
      fail($sformatf("%s: a backlogged function ran down to %0d waiting TLPs", what, fewest));

`ifdef TXARB_TB_DECISIONS
    // Turns by decision cycle between each refill and the first take of 178
    checked = 0;
    found   = 0;
    foreach (firsts[b]) begin
      if (!was_in(firsts[b]))
        continue;
      joined = in_cycle_of[firsts[b]] + REFILL_JOIN;
      while (found < decision_func[2].size()
             && (decision_func[2][found] != 178 || decision_cycle[2][found] <= in_cycle_of[firsts[b]]))
        found++;
      if (found == decision_func[2].size())
        break;

      // Turns as runs of one function
      in_turn.delete();
      begun.delete();
      turns = "";
      first = found;
      while (first > 0 && decision_cycle[2][first - 1] >= joined)
        first--;
      if (first > 0)
        first--;
      for (int i = first; i < found; i++) begin
        int last;
        int func;
        if (i > first && decision_func[2][i] == decision_func[2][i - 1])
          continue;
        func = decision_func[2][i];
        last = i;
        while (last + 1 < found && decision_func[2][last + 1] == func)
          last++;
        if (decision_cycle[2][i] < joined && decision_cycle[2][last] >= joined)
          in_turn[func] = 1'b1;
        else if (decision_cycle[2][i] >= joined)
          begun[func] = begun.exists(func) ? begun[func] + 1 : 1;
        turns = {turns, $sformatf(" %0d@%0d", func, decision_cycle[2][i])};
      end
      checked++;
      foreach (begun[func]) begin
        if (begun[func] > (in_turn.exists(func) ? 0 : 1)) begin
          fail($sformatf("%s: it entered in cycle %0d and was first taken in cycle %0d, after turns (function@first take)%s",
                         what, in_cycle_of[firsts[b]], decision_cycle[2][found], turns));
          break;
        end
      end
      if (errors != errors_before)
        break;
    end
    if (errors == errors_before)
      $display("  %s: %0d refills, each in list order", what, checked);
`else
    $display("  %s: list order not judged, since the sign-off bench sees no decisions", what);
`endif
    src_clear();
    tx_ready_pct = 100;
    drain(4000, what);
  endtask

  // ==========================================================================
  // spent_grant: loads of a spent PF beside engines that load in vain
  // ==========================================================================

  // Posted credits are withheld after the P queues of a third of the functions
  // fill the P room. The other engines then keep requesting loads that fill no
  // window (P probes, NP and CPL loads refused for order), so no pick ends the
  // round of a spent PF. TLPs of functions without posted TLPs must still leave.
  task automatic run_spent_grant();
    bit          posted_func[256];
    int          pushed;
    int          worst;
    int unsigned worst_id;
    int          func;
    int          cls;
    start_up();
    fc_refresh  = 16;
    fc_class_on = 3'b110;
    fc_send(CLASS_P, 0, 0);
    wait_cycles(4);

    // Posted TLPs until the P room falls
    for (int f = 0; f < 256; f++)
      posted_func[f] = rnd_below(100) < 30;
    pushed = 0;
    while (dma_class_room[CLASS_P] === 1'b1 && pushed < 194) begin
      @(posedge core_clk);
      while (src_q.size() < 2) begin
        do func = rnd_below(256); while (!posted_func[func]);
        src_push(func, CLASS_P, 4 * rnd_below(17));
        pushed++;
      end
    end
    src_clear();

    // Reads and completions of every function
    tx_ready_pct = 40 + rnd_below(56);
    worst = 0;
    for (int n = 0; n < 39000; n++) begin
      @(posedge core_clk);
      while (src_q.size() < 2) begin
        func = rnd_below(256);
        cls  = rnd_below(2) ? CLASS_NP : CLASS_CPL;
        src_push(func, cls, (cls == CLASS_CPL) ? 4 * rnd_below(17) : 0, (cls == CLASS_CPL) ? 1'(rnd_below(2)) : 1'b0);
      end
      if (n % 64 == 0) begin
        foreach (db[id]) begin
          if (!posted_func[db[id].func] && int'(cycle - db[id].in_cycle) > worst) begin
            worst    = cycle - db[id].in_cycle;
            worst_id = id;
          end
        end
      end
    end
    $display("  %0d posted TLPs, tx_ready %0d%%, longest wait without posted TLPs %0d cycles", pushed, tx_ready_pct, worst);
    if (worst > SPENT_WAIT_LIMIT)
      fail($sformatf("spent grant: TLP %0d of a function without posted TLPs waited %0d cycles", worst_id, worst));

    // Posted credits again
    src_clear();
    fc_class_on = 3'b111;
    fc_dirty[CLASS_P] = 1'b1;
    tx_ready_pct = 100;
    drain(20000, "spent grant");
  endtask

  // ==========================================================================
  // light_shares: PFs of small weight beside one of large weight
  // ==========================================================================

  // One function of each PF keeps between min(100, 16 w + 16) and 8 more
  // header-only TLPs of one class queued, so all four PFs stay backlogged and
  // each must take its share of the beats by weight within one round of its
  // own, 16 w beats, and one TLP, here one beat. Each set starts from a core
  // reset, so the round in progress when its weights apply is one of the
  // default weights, and the count begins two rounds of its own weights
  // after that one.
  task automatic light_shares_set(int weights[4], int cls, int cycles_long);
    int    funcs[$] = '{0, 1, 2, 3};
    int    classes[$];
    int    least[$];
    int    fill;
    int    sum;
    int    total;
    int    fewest;
    string what;
    what = $sformatf("weights %0d %0d %0d %0d, class %0d", weights[0], weights[1], weights[2], weights[3], cls);
    pulse_resets(1'b1, 1'b0, min_reset_ns());
    wait_ready();
    cfg_push_weights(weights[0], weights[1], weights[2], weights[3]);
    wait_cfg_sent();
    wait_cycles(MODE_SETTLE);
    fill = 0;
    sum  = 0;
    foreach (funcs[p]) begin
      classes.push_back(cls);
      least.push_back((16 * weights[p] + 16 < 100) ? 16 * weights[p] + 16 : 100);
      fill += least[p];
      sum  += weights[p];
    end

    // Backlogs before the egress opens
    tx_stop = 1'b1;
    while (waiting_tlps < fill) begin
      @(posedge core_clk);
      keep_backlog(funcs, classes, least, 8);
    end
    tx_stop = 1'b0;
    repeat (16 * (4 + 2 * sum)) begin
      @(posedge core_clk);
      keep_backlog(funcs, classes, least, 8);
    end

    // Beats of each PF against its share
    stat_clear();
    fewest = 1 << 30;
    repeat (cycles_long) begin
      @(posedge core_clk);
      keep_backlog(funcs, classes, least, 8);
      foreach (funcs[p])
        fewest = (func_waiting[funcs[p]] < fewest) ? func_waiting[funcs[p]] : fewest;
    end
    if (fewest < 8)
      fail($sformatf("%s: a PF ran down to %0d waiting TLPs", what, fewest));
    total = 0;
    foreach (funcs[p])
      total += stat_pf_beats[p];
    $display("  %s: %0d beats from cycle %0d, %0d %0d %0d %0d by PF", what, total, stat_start_cycle,
             stat_pf_beats[0], stat_pf_beats[1], stat_pf_beats[2], stat_pf_beats[3]);
    foreach (funcs[p])
      check_near($sformatf("%s, PF %0d", what, p), stat_pf_beats[p], total * weights[p] / sum, 16 * weights[p] + 1);
    src_clear();
    drain(4000, what);
  endtask

  // Weights 5, 1, 3 and 162, then sets of one PF of weight 20 to 255 and
  // three of 1 to 6. The sets are drawn before any traffic, so that every
  // window depth is given the same ones.
  task automatic run_light_shares();
    int weights[3][4];
    int classes[3];
    int heavy;
    foreach (weights[set]) begin
      heavy = rnd_below(4);
      foreach (weights[set][p])
        weights[set][p] = (p == heavy) ? 20 + rnd_below(236) : 1 + rnd_below(6);
      classes[set] = rnd_below(3);
    end
    start_up();
    credits_ample();
    light_shares_set('{5, 1, 3, 162}, CLASS_P, 12000);
    foreach (weights[set])
      light_shares_set(weights[set], classes[set], 4000);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  task automatic run_sched_fault(string name);
    if (name == "blocked_rejoin")
      run_blocked_rejoin();
    else if (name == "quantum_apply")
      run_quantum_apply();
    else if (name == "read_behind_writes")
      run_read_behind_writes();
    else if (name == "completion_behind_writes")
      run_completion_behind_writes();
    else if (name == "posted_read_rate")
      run_posted_read_rate();
    else if (name == "short_turns")
      run_short_turns();
    else if (name == "short_turns_beside")
      run_short_turns_beside();
    else if (name == "completion_behind_reads")
      run_completion_behind_reads();
    else if (name == "turn_backpressure")
      run_turn_backpressure();
    else if (name == "pick_rate")
      run_pick_rate();
    else if (name == "read_alone_writes")
      run_read_alone_writes();
    else if (name == "deficit_fill")
      run_deficit_fill();
    else if (name == "class_pair_rate")
      run_class_pair_rate();
    else if (name == "posted_withheld")
      run_posted_withheld();
    else if (name == "refill_order")
      run_refill_order();
    else if (name == "spent_grant")
      run_spent_grant();
    else if (name == "light_shares")
      run_light_shares();
    else
      fail($sformatf("unknown run %s", name));
  endtask
