// ============================================================================
// txarb_tb_skew.svh : configuration reset skewed across the read half
// ============================================================================

  // The sign-off bench reaches the design only at its ports. This run forces
  // a net inside the configuration path, so it is built on its own.

  // ==========================================================================
  // Probes
  // ==========================================================================

  function automatic int unsigned skew_probe(int func, int cls);
    tlp_t t;
    t = make_tlp(func, cls, 0, 1'b0, 0);
    watch[t.id] = 1'b1;
    src_push_tlp(t);
    return t.id;
  endfunction

  // A header-only posted TLP with no P header credits must stay queued
  task automatic skew_probe_waits(int unsigned probe, string what);
    int waited;
    waited = 0;
    while (!in_cycle_of.exists(probe) && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (!in_cycle_of.exists(probe))
      fail($sformatf("%s: probe TLP %0d not accepted within 400 cycles", what, probe));
    wait_cycles(150);
    if (sop_cycle_of.exists(probe))
      fail($sformatf("%s: a posted TLP left without header credits, so a stale credit-modes word was applied", what));
  endtask

  // At weight 1 each backlogged PF takes a quarter of the beats, within two
  // rounds of 16 beats. The stale credit-modes word read as weights would
  // give PF 3 weight 3 and half of the beats.
  task automatic skew_weights_kept(string what);
    int total;
    int waited;
    gen_funcs = '{0, 1, 2, 3};
    gen_cls   = CLASS_NP;
    gen_bytes = 0;
    gen_mode  = GEN_FUNCS;
    tx_stop   = 1'b1;
    waited    = 0;
    while (waiting_tlps < 160 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    tx_stop = 1'b0;
    wait_cycles(100);
    stat_clear();
    wait_cycles(1024);
    gen_mode = GEN_NONE;
    gen_funcs.delete();

    total = stat_pf_beats[0] + stat_pf_beats[1] + stat_pf_beats[2] + stat_pf_beats[3];
    $display("  %s: PF beats %0d %0d %0d %0d, fewest TLPs waiting %0d", what, stat_pf_beats[0], stat_pf_beats[1],
             stat_pf_beats[2], stat_pf_beats[3], stat_min_waiting);
    if (stat_min_waiting < 8)
      fail($sformatf("%s: the PFs ran dry while their shares were measured", what));
    for (int p = 0; p < 4; p++) begin
      if (stat_pf_beats[p] > total / 4 + 32 || stat_pf_beats[p] + 32 < total / 4)
        fail($sformatf("%s: PF %0d took %0d of %0d beats at equal weights, so the weights changed", what, p,
                       stat_pf_beats[p], total));
    end
  endtask

  // ==========================================================================
  // cfg_reset_skew: read pointers reset one core edge before the write-pointer
  // synchronizer
  // ==========================================================================

  // The force holds the reset of the write-pointer synchronizer high until
  // the read pointers have taken their reset, so the synchronizer is reset
  // one core_clk edge after them.
  task automatic skew_force(output bit skewed);
    int         edges;
    logic [4:0] start_pointer;
    skewed        = 1'b0;
    start_pointer = dut.u_cfg.read_binary;
    force dut.u_cfg.u_write_pointer_sync.rst_n = 1'b1;
    edges = 0;
    while (dut.u_cfg.read_binary == start_pointer && edges < 8) begin
      @(posedge core_clk);
      #(0.05);
      edges++;
    end
    release dut.u_cfg.u_write_pointer_sync.rst_n;
    skewed = dut.u_cfg.read_binary == 5'd0 && dut.u_cfg.write_gray_core != 5'd0;
    $display("  read pointers reset %0d core_clk edges into the force, write pointer still seen in the core domain as Gray code %0d",
             edges, dut.u_cfg.write_gray_core);
  endtask

  // Slot 0 holds a credit-modes header with P header credits infinite, the
  // later words set finite mode again, and both pointers stand at words.
  // With weights_open the last word is a PF weights header, so the decoder
  // waits at weight data when the reset falls. The decoder state is reset at
  // the edge of the read pointers, so the stale word is read as a header and
  // no case of this skew reaches the weights. They are checked all the same.
  task automatic skew_point(int words, bit weights_open);
    int unsigned probe;
    bit          skewed;
    string       what;
    what = $sformatf("configuration reset with both pointers at %0d", words);
    if (weights_open)
      what = {what, ", decoder at weight data"};

    // Pointers from 0, no P header credits
    pulse_resets(1'b1, 1'b0, min_reset_ns());
    fc_class_on = 3'b110;
    wait_ready();
    fc_send(CLASS_P, 0, 0);
    wait_cfg_ready();

    // Old words in the FIFO
    cfg_push_modes(6'b000001);
    for (int i = 1; i < words - (weights_open ? 1 : 0); i++)
      cfg_push_modes(6'b000000);
    if (weights_open)
      cfg_push(32'h0200_0000, 1'b0);
    wait_cfg_sent();
    wait_cycles(MODE_SETTLE + 10);

    // Configuration reset alone, skewed
    fork
      skew_force(skewed);
    join_none
    @(negedge core_clk);
    #(0.2);
    pulse_resets(1'b0, 1'b1, min_reset_ns());
    wait_cfg_ready();
    if (!skewed)
      fail($sformatf("%s: forcing dut.u_cfg.u_write_pointer_sync.rst_n made no skew", what));

    // Kept settings: finite P header credits and equal weights
    wait_cycles(MODE_SETTLE);
    probe = skew_probe(44, CLASS_P);
    skew_probe_waits(probe, what);
    if (weights_open)
      skew_weights_kept(what);
    fc_class_on = 3'b111;
    fc_dirty[CLASS_P] = 1'b1;
    drain(2000, what);
  endtask

  task automatic run_cfg_reset_skew();
    start_up();
    credits_ample();
    skew_point(2, 1'b0);
    skew_point(7, 1'b0);
    skew_point(16, 1'b0);
    skew_point(15, 1'b1);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    string test;
    config_defaults();
    bench_core_reset();
    src_clear();
    stat_clear();
    if (!$value$plusargs("test=%s", test))
      test = "cfg_reset_skew";
    $display("txarb skew bench: run %s, core_clk %0.3f ns, cfg_clk %0.3f ns", test, core_period_ns, cfg_period_ns);
    if (test == "cfg_reset_skew")
      run_cfg_reset_skew();
    else
      fail($sformatf("unknown run %s", test));
    if (db.size() != 0)
      fail($sformatf("%0d TLPs still queued at the end of %s", db.size(), test));
    $display("  %0d TLPs checked, %0d core resets, %0d configuration resets, %0d cycles", total_sent, core_resets,
             cfg_resets, cycle);
    finish_run();
  end
