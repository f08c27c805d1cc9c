// ============================================================================
// txarb_tb_port_faults.svh : weight, room and reset runs at the ports
// ============================================================================

  function automatic bit port_fault_run(string name);
    return name == "weight_drop";
  endfunction

  task automatic run_port_fault(string name);
    run_weight_drop();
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
