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
  // Run selection
  // ==========================================================================

  task automatic run_sched_fault(string name);
    if (name == "blocked_rejoin")
      run_blocked_rejoin();
    else
      fail($sformatf("unknown run %s", name));
  endtask
