// ============================================================================
// txarb_tb_tests.svh : runs of the txarb bench, selected by +test
// ============================================================================

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int unsigned push_watch(int func, int cls, int bytes, bit ro = 1'b0, int gap = 0);
    tlp_t t;
    t = make_tlp(func, cls, bytes, ro, gap);
    watch[t.id] = 1'b1;
    src_push_tlp(t);
    return t.id;
  endfunction

  function automatic bit was_in(int unsigned id);
    return in_cycle_of.exists(id);
  endfunction

  function automatic bit was_sent(int unsigned id);
    return sop_cycle_of.exists(id);
  endfunction

  task automatic wait_in(int unsigned id, int limit, string what);
    int waited;
    waited = 0;
    while (!was_in(id) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!was_in(id))
      fail($sformatf("%s: TLP %0d not accepted within %0d cycles", what, id, limit));
  endtask

  task automatic wait_out(int unsigned id, int limit, string what);
    int waited;
    waited = 0;
    while (!was_sent(id) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!was_sent(id))
      fail($sformatf("%s: TLP %0d not sent within %0d cycles", what, id, limit));
  endtask

  task automatic wait_waiting(int count, int limit);
    int waited;
    waited = 0;
    while (waiting_tlps < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  function automatic int per_kcycle(int unsigned count);
    int unsigned span;
    span = cycle - stat_start_cycle;
    return (span == 0) ? 0 : int'((64'(count) * 1000) / span);
  endfunction

  function automatic void check_near(string what, int measured, int expected, int tolerance);
    int gap;
    gap = measured - expected;
    if (gap < 0)
      gap = -gap;
    if (gap > tolerance)
      fail($sformatf("%s: %0d beats, expected %0d within %0d", what, measured, expected, tolerance));
    else
      $display("  %s: %0d beats, expected %0d within %0d", what, measured, expected, tolerance);
  endfunction

  task automatic stop_traffic();
    gen_mode = GEN_NONE;
    gen_funcs.delete();
    gen_cls_of.delete();
  endtask

  // ==========================================================================
  // workload: throughput of mixed traffic and of header-only requests
  // ==========================================================================

  task automatic measure_window(int cycles_long);
    stat_clear();
    wait_cycles(cycles_long);
  endtask

  task automatic header_phase(string what, int fill, output int picks);
    tx_stop = 1'b1;
    wait_waiting(fill, 1000);
    tx_stop = 1'b0;
    wait_cycles(200);
    measure_window(2000);
    picks = per_kcycle(stat_tx_tlps);
    $display("  header-only, %s: %0d TLPs per 1000 cycles, fewest waiting %0d", what, picks, stat_min_waiting);
    if (picks < 990)
      fail($sformatf("header-only requests, %s: %0d picks per 1000 cycles, below 990", what, picks));
    stop_traffic();
    drain(4000, what);
  endtask

  task automatic run_workload();
    int beats;
    int picks_one;
    int picks_all;
    int picks_pf;
    int picks;
    start_up();
    credits_ample();

    // Mixed traffic
    load_list("tests/cases/workload_mixed.hex");
    list_wrap     = 1'b1;
    src_lookahead = 4;
    gen_mode      = GEN_LIST;
    tx_stop       = 1'b1;
    wait_cycles(400);
    tx_stop       = 1'b0;
    wait_cycles(600);
    measure_window(2400);
    beats = per_kcycle(stat_tx_beats);
    $display("  mixed: %0d beats and %0d TLPs out, %0d beats in per 1000 cycles, fewest waiting %0d",
             beats, per_kcycle(stat_tx_tlps), per_kcycle(stat_dma_beats), stat_min_waiting);
    if (stat_min_waiting < 4)
      fail($sformatf("mixed workload not backlogged: %0d TLPs waiting at the least", stat_min_waiting));
    stop_traffic();
    drain(20000, "mixed workload");
    src_lookahead = 1;

    // One busy function of header-only reads
    gen_mode  = GEN_FUNCS;
    gen_funcs = '{9};
    gen_cls   = CLASS_NP;
    gen_bytes = 0;
    header_phase("one busy function", 300, picks_one);

    // One read each in all 256 functions
    gen_rot_base  = 0;
    gen_rot_step  = 1;
    gen_rot_count = 256;
    gen_rot_next  = 0;
    gen_cls       = CLASS_NP;
    gen_bytes     = 0;
    gen_mode      = GEN_ROTATE;
    header_phase("one read in each of 256 functions", 248, picks_all);

    // One read each in the 64 functions of PF 2
    gen_rot_base  = 2;
    gen_rot_step  = 4;
    gen_rot_count = 64;
    gen_rot_next  = 0;
    gen_mode      = GEN_ROTATE;
    header_phase("one read in each function of one PF", 56, picks_pf);

    // One header-only TLP in each function of one PF, every PF and class
    for (int k = 0; k < 12; k++) begin
      gen_rot_base  = k / 3;
      gen_rot_step  = 4;
      gen_rot_count = 64;
      gen_rot_next  = 0;
      gen_cls       = k % 3;
      gen_mode      = GEN_ROTATE;
      header_phase($sformatf("one class %0d TLP in each function of PF %0d", k % 3, k / 3), 56, picks);
      picks_pf = (picks < picks_pf) ? picks : picks_pf;
    end

    $display("FIGURE tx_beats_per_kcycle %0d", beats);
    if (beats < 990)
      fail($sformatf("mixed workload: %0d beats per 1000 cycles, below 990", beats));
    picks_one = (picks_all < picks_one) ? picks_all : picks_one;
    picks_one = (picks_pf < picks_one) ? picks_pf : picks_one;
    $display("FIGURE picks_per_kcycle %0d", picks_one);
  endtask

  // ==========================================================================
  // latency: credit update and empty queues to the first beat
  // ==========================================================================

  task automatic run_latency();
    tlp_t        t;
    int unsigned id;
    int unsigned primer;
    int unsigned update_cycle;
    int          latency;
    int          worst_empty;
    int          worst_credit;
    int          cls;
    worst_empty  = 0;
    worst_credit = 0;
    fc_buf_h = '{1, 1, 1};
    fc_buf_d = '{256, 256, 256};
    start_up();
    load_list("tests/cases/latency.hex");

    for (int i = 0; i < list_count; i++) begin
      t = tlp_from_word(list_mem[1 + i]);
      cls = t.cls;

      // Enqueue into empty queues
      wait_idle(40);
      watch[t.id] = 1'b1;
      src_push_tlp(t);
      wait_out(t.id, 200, "empty latency");
      if (was_sent(t.id)) begin
        latency = sop_cycle_of[t.id] - in_cycle_of[t.id];
        if (latency > worst_empty)
          worst_empty = latency;
        if (latency > 12)
          fail($sformatf("empty latency %0d cycles for a %0d-byte TLP of class %0d", latency, t.bytes, cls));
      end

      // Credit update releasing a waiting TLP
      wait_idle(40);
      fc_class_on[cls] = 1'b0;
      primer = push_watch(t.func, cls, t.bytes);
      wait_out(primer, 200, "credit latency primer");
      id = push_watch((t.func + 4) % 256, cls, t.bytes, t.ro);
      wait_in(id, 100, "credit latency");
      wait_cycles(60);
      if (was_sent(id))
        fail($sformatf("TLP %0d left without a credit update", id));
      fc_send(cls, fc_ret_h[cls] + fc_buf_h[cls], fc_ret_d[cls] + fc_buf_d[cls]);
      while (fc_manual.size() > 0)
        @(posedge core_clk);
      update_cycle = fc_manual_cycle;
      fc_class_on[cls] = 1'b1;
      wait_out(id, 200, "credit latency");
      if (was_sent(id)) begin
        latency = sop_cycle_of[id] - update_cycle;
        if (latency > worst_credit)
          worst_credit = latency;
        if (latency > 8)
          fail($sformatf("credit latency %0d cycles for a %0d-byte TLP of class %0d", latency, t.bytes, cls));
      end
    end
    drain(2000, "latency");
    $display("FIGURE credit_latency_cycles %0d", worst_credit);
    $display("FIGURE empty_latency_cycles %0d", worst_empty);
  endtask

  // ==========================================================================
  // streams: bank patterns and long posted writes at full rate
  // ==========================================================================

  task automatic stream_phase(string what, string path, int fill_cells, int cycles_long, int min_in, int gap_pct);
    int beats_out;
    int beats_in;
    int stall_permille;
    load_list(path);
    list_wrap       = 1'b1;
    src_mid_gap_pct = 0;
    gen_mode        = GEN_LIST;
    tx_stop         = 1'b1;
    wait_cycles(20);
    while (pool_cells < fill_cells && cycle - last_dma_cycle < 20)
      wait_cycles(1);
    wait_cycles(4);
    tx_stop         = 1'b0;
    src_mid_gap_pct = gap_pct;
    wait_cycles(100);
    measure_window(cycles_long);
    beats_out = per_kcycle(stat_tx_beats);
    beats_in  = per_kcycle(stat_dma_beats);
    stall_permille = (stat_dma_offered == 0) ? 0 : int'((64'(stat_dma_stalled) * 1000) / stat_dma_offered);
    $display("  %s: %0d beats out, %0d beats in per 1000 cycles, %0d of 1000 offered beats stalled, fewest waiting %0d",
             what, beats_out, beats_in, stall_permille, stat_min_waiting);
    if (beats_out < 990)
      fail($sformatf("%s: %0d egress beats per 1000 cycles, below 990", what, beats_out));
    if (beats_in < min_in)
      fail($sformatf("%s: %0d ingress beats per 1000 cycles, below %0d", what, beats_in, min_in));
    if (gap_pct > 0 && stall_permille > 20)
      fail($sformatf("%s: %0d of 1000 offered ingress beats stalled", what, stall_permille));
    src_mid_gap_pct = 0;
    stop_traffic();
    drain(20000, what);
  endtask

  task automatic run_streams();
    int unsigned wraps_before;
    start_up();
    credits_ample();
    stream_phase("equal beats in and out", "tests/cases/streams_equal.hex", 160, 2000, 980, 0);
    stream_phase("equal beats with DMA gaps", "tests/cases/streams_equal.hex", 420, 2000, 0, 12);
    stream_phase("one cell per TLP", "tests/cases/streams_single.hex", 160, 2000, 980, 0);
    stream_phase("one cell per TLP with DMA gaps", "tests/cases/streams_single.hex", 420, 2000, 0, 12);

    // Long posted writes until the data counters of class P have wrapped
    wraps_before = p_data_total;
    load_list("tests/cases/streams_long.hex");
    list_wrap = 1'b1;
    gen_mode  = GEN_LIST;
    wait_cycles(400);
    measure_window(17000);
    $display("  4 KB posted writes: %0d beats out, %0d beats in per 1000 cycles, %0d P data credits used",
             per_kcycle(stat_tx_beats), per_kcycle(stat_dma_beats), p_data_total - wraps_before);
    if (per_kcycle(stat_tx_beats) < 990)
      fail($sformatf("4 KB posted writes: %0d egress beats per 1000 cycles", per_kcycle(stat_tx_beats)));
    if (per_kcycle(stat_dma_beats) < 970)
      fail($sformatf("4 KB posted writes: %0d ingress beats per 1000 cycles", per_kcycle(stat_dma_beats)));
    if (p_data_total - wraps_before < 65536 + 256)
      fail("the posted data credit counter did not wrap");
    stop_traffic();
    drain(20000, "long posted writes");
  endtask

  // ==========================================================================
  // ordering: PCIe ordering per function
  // ==========================================================================

  task automatic run_ordering();
    int unsigned big;
    int unsigned read_x;
    int unsigned relaxed;
    int unsigned strict;
    int unsigned read_f;
    int unsigned posted;
    int unsigned others[$];
    start_up();
    credits_ample();

    // A read behind a large posted write of its function must not hold the PF's other reads
    gen_funcs.delete();
    for (int i = 1; i <= 15; i++)
      gen_funcs.push_back(4 * i);
    gen_cls   = CLASS_P;
    gen_bytes = 448;
    gen_mode  = GEN_FUNCS;
    tx_stop   = 1'b1;
    wait_waiting(45, 1000);
    tx_stop   = 1'b0;
    wait_cycles(20);
    src_lookahead = 8;
    big    = push_watch(0, CLASS_P, 4096);
    read_x = push_watch(0, CLASS_NP, 0);
    wait_in(read_x, 400, "ordering");
    for (int i = 0; i < 8; i++)
      others.push_back(push_watch(64 + 4 * i, CLASS_NP, 0));
    for (int i = 0; i < 4; i++)
      others.push_back(push_watch(96 + 4 * i, CLASS_CPL, 32));
    wait_out(big, 6000, "large posted write behind 15 functions");
    foreach (others[i]) begin
      if (!was_sent(others[i]))
        fail($sformatf("TLP %0d of another function waited for the large posted write of function 0", others[i]));
    end
    if (was_sent(big) && was_sent(others[0]))
      $display("  other functions' reads left %0d cycles before the large posted write",
               sop_cycle_of[big] - sop_cycle_of[others[others.size() - 1]]);
    stop_traffic();
    src_lookahead = 1;
    drain(4000, "ordering");

    // A relaxed completion passes a credit-blocked posted write, a strict one and a read do not
    pulse_resets(1'b1, 1'b0, min_reset_ns() + 2.0);
    fc_class_on = 3'b110;
    wait_ready();
    fc_send(CLASS_P, 0, 0);
    posted  = push_watch(12, CLASS_P, 64);
    relaxed = push_watch(12, CLASS_CPL, 16, 1'b1);
    strict  = push_watch(12, CLASS_CPL, 16, 1'b0);
    read_f  = push_watch(12, CLASS_NP, 4);
    wait_out(relaxed, 300, "relaxed completion behind a blocked posted write");
    wait_cycles(200);
    if (was_sent(strict) || was_sent(read_f) || was_sent(posted))
      fail("a TLP passed a posted write that had no credits");
    fc_class_on = 3'b111;
    drain(2000, "ordering after credits");

    // Random traffic with slow posted credits
    pulse_resets(1'b1, 1'b0, min_reset_ns() + 2.0);
    fc_buf_h     = '{3, 64, 64};
    fc_buf_d     = '{96, 1024, 1024};
    fc_delay_min = 10;
    fc_delay_max = 60;
    wait_ready();
    gen_funcs = '{0, 1, 4, 5, 8};
    gen_rand_cls_weights = '{4, 3, 3};
    gen_rand_max_cells = 4;
    gen_mode = GEN_RANDOM;
    tx_ready_pct = 85;
    wait_cycles(3000);
    stop_traffic();
    tx_ready_pct = 100;
    drain(20000, "ordering with slow posted credits");
    $display("  TLPs by class over the run: P %0d, NP %0d, CPL %0d", stat_cls_tlps[0], stat_cls_tlps[1],
             stat_cls_tlps[2]);
  endtask

  // ==========================================================================
  // credits: same-cycle updates, exhaustion, infinite modes, wrap
  // ==========================================================================

  // Send count TLPs of one class and check that exactly the allowed ones leave.
  task automatic exhaust_class(int cls, int bytes, int count);
    int unsigned ids[$];
    int allowed;
    int con_hdr;
    int con_dat;
    int sent;
    wait_idle(30);
    fc_class_on[cls] = 1'b0;
    wait_cycles(2);
    allowed = 0;
    con_hdr = con_h[cls];
    con_dat = con_d[cls];
    for (int i = 0; i < count; i++) begin
      ids.push_back(push_watch(16 + cls, cls, bytes));
      if (credit_allows(lim_h[cls], con_hdr, 1, 12) && credit_allows(lim_d[cls], con_dat, data_credits_of(bytes), 16) &&
          allowed == i) begin
        allowed++;
        con_hdr = (con_hdr + 1) & 12'hFFF;
        con_dat = (con_dat + data_credits_of(bytes)) & 16'hFFFF;
      end
    end
    wait_in(ids[count - 1], 400, "exhaustion");
    wait_cycles(80);
    sent = 0;
    foreach (ids[i])
      sent += was_sent(ids[i]);
    if (sent != allowed)
      fail($sformatf("class %0d with %0d-byte TLPs: %0d of %0d sent, credits allow %0d", cls, bytes, sent, count,
                     allowed));
    else
      $display("  class %0d with %0d-byte TLPs: %0d of %0d sent before the next update", cls, bytes, sent, count);
    fc_class_on[cls] = 1'b1;
    fc_dirty[cls]    = 1'b1;
    drain(2000, "exhaustion");
  endtask

  task automatic mode_phase(int cls, int kind);
    int unsigned ids[$];
    bit [5:0]    value;
    int          bytes;
    int          needed;
    bytes  = (kind == 0) ? 0 : ((cls == CLASS_NP) ? 64 : 256);
    needed = data_credits_of(bytes);
    wait_idle(30);
    fc_class_on[cls] = 1'b0;
    wait_cycles(2);

    // Use up this type's credits
    while ((kind == 0) ? credit_allows(lim_h[cls], con_h[cls], 1, 12)
                       : credit_allows(lim_d[cls], con_d[cls], needed, 16)) begin
      ids.push_back(push_watch(20, cls, bytes));
      wait_out(ids[ids.size() - 1], 300, "using up credits");
      if (errors > 0)
        return;
    end
    if (kind == 1)
      fc_send(cls, con_h[cls] + 8, lim_d[cls]);

    // Infinite: TLPs leave though the type has no credits
    value = '0;
    value[2 * cls + kind] = 1'b1;
    cfg_push_modes(value);
    wait_cfg_sent();
    wait_cycles(MODE_SETTLE + 10);
    ids.delete();
    for (int i = 0; i < 6; i++)
      ids.push_back(push_watch(24, cls, bytes));
    foreach (ids[i])
      wait_out(ids[i], 300, "infinite mode");
    wait_idle(20);

    // Back to finite: the counts did not move, so the type is still out of credits
    cfg_push_modes(6'b000000);
    wait_cfg_sent();
    wait_cycles(MODE_SETTLE + 10);
    ids.delete();
    ids.push_back(push_watch(28, cls, bytes));
    wait_in(ids[0], 200, "finite mode again");
    wait_cycles(120);
    if (was_sent(ids[0]))
      fail($sformatf("class %0d type %0d: a TLP left without credits after infinite mode ended", cls, kind));
    fc_class_on[cls] = 1'b1;
    fc_dirty[cls]    = 1'b1;
    drain(2000, "mode phase");
    $display("  class %0d %s credits: infinite mode passes TLPs and counts none", cls, kind == 0 ? "header" : "data");
  endtask

  task automatic run_credits();
    int unsigned ids[$];
    int unsigned header_before;
    fc_buf_h     = '{2, 2, 2};
    fc_buf_d     = '{24, 16, 24};
    fc_delay_min = 0;
    fc_delay_max = 3;
    fc_refresh   = 0;
    start_up();

    // Updates meeting sends in the same cycle
    gen_funcs = '{0, 1, 2, 3, 6, 9};
    gen_rand_cls_weights = '{3, 3, 3};
    gen_rand_max_cells = 1;
    gen_mode = GEN_RANDOM;
    wait_cycles(2500);
    stop_traffic();
    drain(4000, "same-cycle updates");

    // Exhaustion at the exact limit
    fc_buf_h = '{6, 6, 6};
    fc_buf_d = '{64, 16, 64};
    fc_delay_min = 4;
    fc_delay_max = 12;
    for (int c = 0; c < 3; c++)
      fc_dirty[c] = 1'b1;
    wait_cycles(10);
    for (int c = 0; c < 3; c++) begin
      exhaust_class(c, 0, 8);
      exhaust_class(c, (c == CLASS_NP) ? 64 : 256, 8);
      exhaust_class(c, (c == CLASS_NP) ? 4 : 272, 8);
    end

    // Infinite modes, one type at a time, with other traffic running
    for (int c = 0; c < 3; c++) begin
      mode_phase(c, 0);
      mode_phase(c, 1);
    end

    // Header counter wrap
    fc_buf_h = '{2000, 2000, 2000};
    fc_buf_d = '{30000, 30000, 30000};
    fc_delay_min = 8;
    fc_delay_max = 16;
    fc_refresh   = 64;
    header_before = stat_cls_tlps[CLASS_NP];
    gen_rot_base  = 1;
    gen_rot_step  = 3;
    gen_rot_count = 80;
    gen_rot_next  = 0;
    gen_cls       = CLASS_NP;
    gen_bytes     = 0;
    gen_limit     = 4200;
    gen_mode      = GEN_ROTATE;
    wait_cycles(2);
    while (gen_limit > 0 && errors < max_errors)
      wait_cycles(16);
    stop_traffic();
    gen_limit     = -1;
    drain(8000, "header counter wrap");
    if (stat_cls_tlps[CLASS_NP] - header_before < 4200)
      fail($sformatf("only %0d NP TLPs sent, too few to wrap the header counter",
                     stat_cls_tlps[CLASS_NP] - header_before));
    $display("  %0d NP TLPs sent, header counter now %0d", stat_cls_tlps[CLASS_NP] - header_before, con_h[CLASS_NP]);

    // After a core reset nothing leaves before the first update, in either mode
    pulse_resets(1'b1, 1'b0, min_reset_ns());
    fc_resume_cycle = cycle + 100000;
    cfg_push_modes(6'b111111);
    wait_ready();
    wait_cfg_sent();
    wait_cycles(MODE_SETTLE + 10);
    for (int c = 0; c < 3; c++)
      ids.push_back(push_watch(40 + c, c, 32 * c));
    wait_cycles(200);
    foreach (ids[i]) begin
      if (was_sent(ids[i]))
        fail($sformatf("TLP %0d left before any credit update after the core reset", ids[i]));
    end
    fc_send(CLASS_NP, 0, 0);
    wait_out(ids[1], 100, "first update in infinite mode");
    fc_resume_cycle = cycle;
    drain(1000, "infinite mode after reset");
    cfg_push_modes(6'b000000);
    wait_cfg_sent();
    wait_cycles(MODE_SETTLE + 10);
  endtask

  // ==========================================================================
  // config: quanta, weights and packet rules, checked through the shares
  // ==========================================================================

  logic [63:0] config_words[2048];
  logic [63:0] config_expect[512];
  int          share_funcs[6] = '{0, 4, 252, 1, 5, 253};

  task automatic quantum_shares(int phase);
    int total;
    int sum;
    int q_max;
    for (int pf = 0; pf < 2; pf++) begin
      total = 0;
      sum   = 0;
      q_max = 0;
      for (int i = 0; i < 3; i++) begin
        total += stat_func_beats[share_funcs[3 * pf + i]];
        sum   += exp_quantum[share_funcs[3 * pf + i]];
        if (exp_quantum[share_funcs[3 * pf + i]] > q_max)
          q_max = exp_quantum[share_funcs[3 * pf + i]];
      end
      for (int i = 0; i < 3; i++)
        check_near($sformatf("phase %0d function %0d", phase, share_funcs[3 * pf + i]),
                   stat_func_beats[share_funcs[3 * pf + i]],
                   total * exp_quantum[share_funcs[3 * pf + i]] / sum, 2 * q_max + 6);
    end
  endtask

  task automatic weight_shares(int phase);
    int total;
    int sum;
    int w_max;
    total = 0;
    sum   = 0;
    w_max = 0;
    for (int pf = 0; pf < 4; pf++) begin
      total += stat_pf_beats[pf];
      sum   += exp_weight[pf];
      if (exp_weight[pf] > w_max)
        w_max = exp_weight[pf];
    end
    for (int pf = 0; pf < 4; pf++)
      check_near($sformatf("phase %0d PF %0d", phase, pf), stat_pf_beats[pf], total * exp_weight[pf] / sum,
                 32 * w_max + 6);
  endtask

  // Shares of the functions of each PF among funcs, by their quanta
  function automatic void group_shares(string what, int funcs[$]);
    int total;
    int sum;
    int q_max;
    for (int pf = 0; pf < 4; pf++) begin
      total = 0;
      sum   = 0;
      q_max = 0;
      foreach (funcs[i]) begin
        if (funcs[i] % 4 != pf)
          continue;
        total += stat_func_beats[funcs[i]];
        sum   += exp_quantum[funcs[i]];
        if (exp_quantum[funcs[i]] > q_max)
          q_max = exp_quantum[funcs[i]];
      end
      foreach (funcs[i]) begin
        if (funcs[i] % 4 == pf)
          check_near($sformatf("%s, function %0d", what, funcs[i]), stat_func_beats[funcs[i]],
                     total * exp_quantum[funcs[i]] / sum, 2 * q_max + 6);
      end
    end
  endfunction

  // Backlogged functions of given classes and quanta, one-beat TLPs
  task automatic share_phase(string what, int funcs[$], int classes[$], int quanta[$], int cycles_long);
    foreach (funcs[i])
      cfg_push_quantum(funcs[i], quanta[i]);
    wait_cfg_sent();
    gen_funcs = funcs;
    foreach (funcs[i])
      gen_cls_of[funcs[i]] = classes[i];
    gen_bytes = 48;
    gen_mode  = GEN_FUNCS;
    tx_stop   = 1'b1;
    wait_waiting(40 * funcs.size(), 2000);
    tx_stop   = 1'b0;
    wait_cycles(300);
    measure_window(cycles_long);
    group_shares(what, funcs);
    if (stat_min_waiting < 4)
      fail($sformatf("%s: the measured functions ran dry", what));
    stop_traffic();
    drain(4000, what);
  endtask

  task automatic run_config();
    int word_count;
    int phases;
    int next_word;
    int kind;
    start_up();
    credits_ample();
    for (int i = 0; i < 2048; i++)
      config_words[i] = '0;
    $readmemh("tests/cases/config_packets.hex", config_words);
    $readmemh("tests/cases/config_expect.hex", config_expect);
    word_count = int'(config_words[0][31:0]);
    phases     = int'(config_expect[0][31:0]);
    next_word  = 0;

    for (int phase = 0; phase < phases; phase++) begin
      kind = int'(config_expect[1 + 16 * phase][31:0]);

      // Packets of this phase, sent with traffic running
      while (next_word < word_count && int'(config_words[1 + next_word][47:40]) == phase) begin
        cfg_push(config_words[1 + next_word][31:0], config_words[1 + next_word][32]);
        next_word++;
      end
      wait_cfg_sent();
      gen_funcs.delete();
      if (kind == 0) begin
        foreach (share_funcs[i])
          gen_funcs.push_back(share_funcs[i]);
      end else begin
        gen_funcs = '{0, 1, 2, 3};
      end
      gen_cls   = CLASS_P;
      gen_bytes = 48;
      gen_mode  = GEN_FUNCS;
      tx_stop   = 1'b1;
      wait_waiting(40 * gen_funcs.size(), 2000);
      tx_stop   = 1'b0;
      wait_cycles(300);

      // The bench's decoding must agree with the reference model
      for (int i = 0; i < 6; i++) begin
        if (exp_quantum[share_funcs[i]] != int'(config_expect[2 + 16 * phase + i][31:0]))
          fail($sformatf("phase %0d: quantum of function %0d decoded as %0d, model says %0d", phase, share_funcs[i],
                         exp_quantum[share_funcs[i]], int'(config_expect[2 + 16 * phase + i][31:0])));
      end
      for (int p = 0; p < 4; p++) begin
        if (exp_weight[p] != int'(config_expect[8 + 16 * phase + p][31:0]))
          fail($sformatf("phase %0d: weight of PF %0d decoded as %0d, model says %0d", phase, p, exp_weight[p],
                         int'(config_expect[8 + 16 * phase + p][31:0])));
      end

      measure_window((kind == 0) ? 1500 : 2400);
      if (kind == 0)
        quantum_shares(phase);
      else
        weight_shares(phase);
      if (stat_min_waiting < 4)
        fail($sformatf("phase %0d: the measured functions ran dry", phase));
    end
    stop_traffic();
    drain(4000, "config");

    // Classes mixed within one PF
    share_phase("mixed classes", '{0, 4, 8, 1, 5}, '{CLASS_CPL, CLASS_P, CLASS_CPL, CLASS_NP, CLASS_CPL},
                '{8, 40, 24, 32, 8}, 2000);
  endtask

  // ==========================================================================
  // pool: class room, class caps and TLPs started without room
  // ==========================================================================

  logic [63:0] room_table[1024];

  task automatic check_room_now(logic [2:0] expected, string what);
    wait_cycles(QUIET_CYCLES + 4);
    if (dma_class_room !== expected)
      fail($sformatf("%s: dma_class_room is %b, expected %b", what, dma_class_room, expected));
  endtask

  task automatic run_pool();
    int unsigned write;
    int unsigned completion;
    int unsigned held;
    int unsigned ids[$];
    tlp_t        held_tlp;
    $readmemh("tests/cases/pool_room.hex", room_table);
    start_up();
    credits_ample();

    // 450 reads without NP credits, then a 4 KB posted write still passes
    pulse_resets(1'b1, 1'b0, min_reset_ns());
    fc_class_on = 3'b101;
    wait_ready();
    fc_send(CLASS_NP, 0, 0);
    for (int i = 0; i < 450; i++)
      src_push((7 * i) % 256, CLASS_NP, 0);
    wait_waiting(450, 2000);
    check_room_now(room_table[1 + 450][2:0], "450 reads queued");
    write = push_watch(7, CLASS_P, 4096);
    wait_out(write, 300, "4 KB posted write behind 450 blocked reads");
    for (int i = 0; i < 70; i++)
      src_push((11 * i + 3) % 256, CLASS_NP, 0);
    wait_cycles(200);
    if (waiting_tlps != 510)
      fail($sformatf("%0d reads admitted, the class room allows 510", waiting_tlps));
    check_room_now(room_table[1 + 510][2:0], "510 reads queued");
    src_lookahead = 16;
    completion = push_watch(3, CLASS_CPL, 4096);
    wait_out(completion, 300, "4 KB completion with 510 reads queued");
    fc_class_on = 3'b111;
    fc_dirty[CLASS_NP] = 1'b1;
    drain(4000, "reads after NP credits");
    src_lookahead = 1;

    // Posted writes fill the pool, the other classes are capped first
    pulse_resets(1'b1, 1'b0, min_reset_ns());
    fc_class_on = 3'b110;
    wait_ready();
    fc_send(CLASS_P, 0, 0);
    src_lookahead = 4;
    for (int k = 1; k <= 8; k++) begin
      ids.push_back(push_watch(k, CLASS_P, 4096));

      // A TLP in progress counts at its largest size
      if (k == 6) begin
        src_pause_beat   = 20;
        src_pause_cycles = 40;
        wait_cycles(24);
        check_room_now(3'b101, "a 4 KB posted write in progress over 320 queued cells");
      end
      wait_in(ids[k - 1], 200, "posted write into the pool");
      check_room_now(room_table[600 + k][2:0], $sformatf("%0d posted 4 KB writes queued", k));
      if (k == 6)
        src_push(100, CLASS_NP, 4);
      if (k == 7)
        src_push(101, CLASS_CPL, 64);
    end
    wait_cycles(50);
    if (waiting_tlps != 8)
      fail($sformatf("%0d TLPs admitted into a pool full of posted writes", waiting_tlps));

    // A TLP started without room waits in the ingress stage
    src_lookahead = 1;
    src_clear();
    held_tlp = make_tlp(102, CLASS_P, 256, 1'b0, 0);
    held_tlp.no_room = 1'b1;
    held = held_tlp.id;
    watch[held] = 1'b1;
    src_push_tlp(held_tlp);
    dma_no_room_low = 0;
    wait_cycles(150);
    if (was_in(held))
      fail("a TLP started without room was admitted into a full pool");
    if (dma_no_room_low < 100)
      fail($sformatf("dma_ready was low in only %0d of 150 cycles while a TLP waited for room", dma_no_room_low));
    fc_class_on = 3'b111;
    fc_dirty[CLASS_P] = 1'b1;
    src_push(100, CLASS_NP, 4);
    src_push(101, CLASS_CPL, 64);
    drain(4000, "pool");
    if (!was_sent(held))
      fail("the TLP started without room never left");
  endtask

  // ==========================================================================
  // sched: DRR list updates, queue links and blocked classes
  // ==========================================================================

  task automatic run_sched();
    int unsigned ids[$];
    int counts[5] = '{1, 2, 3, 8, 9};
    start_up();
    credits_ample();

    // Append of a new function around the served function's last TLP
    foreach (counts[k]) begin
      for (int d = 0; d < 20; d++) begin
        wait_idle(6);
        for (int i = 0; i < counts[k]; i++)
          src_push(0, CLASS_P, 48);
        src_push(4, (d % 3 == 2) ? CLASS_NP : CLASS_P, 0, 1'b0, d);
        src_push(8, CLASS_CPL, 16, 1'b0, d % 4);
        drain(400, "append sweep");
      end
    end

    // Enqueue meeting the dequeue of a queue's last TLP
    for (int c = 0; c < 3; c++) begin
      for (int d = 0; d < 16; d++) begin
        wait_idle(6);
        src_push(8, c, 16);
        src_push(8, c, 32, 1'b0, d);
        src_push(12, c, 0, 1'b0, d / 2);
        drain(400, "enqueue meeting dequeue");
      end
    end

    // Slot reuse: deep queues, then single TLPs in many queues
    gen_funcs = '{0, 1, 2, 3};
    gen_rand_cls_weights = '{4, 3, 3};
    gen_rand_max_cells = 2;
    gen_mode = GEN_RANDOM;
    tx_ready_pct = 30;
    wait_cycles(1200);
    gen_funcs.delete();
    for (int f = 0; f < 256; f += 5)
      gen_funcs.push_back(f);
    tx_ready_pct = 90;
    wait_cycles(1500);
    stop_traffic();
    tx_ready_pct = 100;
    drain(8000, "slot reuse");

    // A credit-blocked class does not hold its PF's other classes
    pulse_resets(1'b1, 1'b0, min_reset_ns());
    fc_class_on = 3'b101;
    wait_ready();
    fc_send(CLASS_NP, 0, 0);
    for (int i = 0; i < 3; i++)
      for (int n = 0; n < 4; n++)
        void'(push_watch(4 * i, CLASS_NP, 4 * n));
    for (int i = 0; i < 3; i++) begin
      ids.push_back(push_watch(4 * i, CLASS_P, 128));
      ids.push_back(push_watch(4 * i, CLASS_CPL, 64));
      ids.push_back(push_watch(4 * i + 32, CLASS_CPL, 0));
      ids.push_back(push_watch(4 * i + 64, CLASS_P, 256));
    end
    foreach (ids[i])
      wait_out(ids[i], 400, "other classes of a PF with blocked reads");
    if (waiting_tlps != 12)
      fail($sformatf("%0d TLPs waiting, expected the 12 blocked reads", waiting_tlps));
    fc_class_on = 3'b111;
    fc_dirty[CLASS_NP] = 1'b1;
    drain(2000, "blocked reads released");

    // A function whose only class is blocked ends its turn, so a later
    // function of its PF is served while the rest of the block is idle
    for (int k = 0; k < 12; k++) begin
      pulse_resets(1'b1, 1'b0, min_reset_ns());
      fc_class_on = 3'b111 & ~(3'b001 << (k % 3));
      wait_ready();
      fc_send(k % 3, 0, 0);
      ids.delete();
      for (int n = 0; n < 6; n++)
        ids.push_back(push_watch(k / 3 + 8 * k, k % 3, 0));
      wait_in(ids[5], 200, "blocked class alone");
      wait_cycles(40);
      for (int n = 0; n < 4; n++)
        ids.push_back(push_watch(k / 3 + 8 * k + 4, (k % 3 + 1 + n % 2) % 3, 16));
      for (int n = 6; n < 10; n++)
        wait_out(ids[n], 200, $sformatf("PF %0d: function behind a function with blocked class %0d", k / 3, k % 3));
      if (waiting_tlps != 6)
        fail($sformatf("%0d TLPs waiting, expected the 6 of blocked class %0d", waiting_tlps, k % 3));
      fc_class_on = 3'b111;
      fc_dirty[k % 3] = 1'b1;
      drain(2000, "blocked class released");
    end
  endtask

  // ==========================================================================
  // reset_core: core reset alone in mid-traffic
  // ==========================================================================

  // Probe: a header-only posted TLP with no P header credits must wait.
  task automatic check_probe_waits(int unsigned probe, string what);
    wait_in(probe, 400, what);
    wait_cycles(150);
    if (was_sent(probe))
      fail($sformatf("%s: a posted TLP left without header credits (stale infinite mode applied?)", what));
  endtask

  task automatic run_reset_core();
    real lengths[6] = '{0.0, 0.0, 1.3, 17.0, 112.0, 992.0};
    int unsigned probe;
    int unsigned first_tlp;
    start_up();
    credits_ample();
    for (int round = 0; round < 6; round++) begin
      gen_funcs.delete();
      for (int f = 0; f < 24; f++)
        gen_funcs.push_back((f * 37 + round) % 256);
      gen_rand_cls_weights = '{4, 3, 3};
      gen_rand_max_cells = 8;
      gen_mode = GEN_RANDOM;
      tx_ready_pct = 90;

      // A quantum packet whose data words read as credit-mode packets
      cfg_push(32'h0100_0008, 1'b0);
      cfg_push(32'h0300_003F, 1'b0);
      wait_cfg_sent();
      wait_cycles(150 + rnd_below(200));
      @(posedge core_clk);
      #(0.1 + 0.05 * rnd_below(20));

      // Reset with a queued access for the first cycle after the release
      pulse_resets(1'b1, 1'b0, min_reset_ns() + lengths[round]);
      stop_traffic();
      src_clear();
      first_tlp = push_watch(200 + round, CLASS_CPL, 128);
      fc_class_on = 3'b110;
      fc_resume_cycle = cycle + 20 + rnd_below(200);
      fc_send(CLASS_CPL, 50, 500);
      for (int i = 0; i < 6; i++)
        cfg_push(32'h0300_003F, i == 5);
      tx_ready_pct = 100;
      wait_ready();
      wait_cfg_sent();
      wait_out(first_tlp, 600, "TLP offered in the first cycle after the core reset");
      @(negedge core_clk);
      fc_send(CLASS_P, 0, 0);
      probe = push_watch(44, CLASS_P, 0);
      check_probe_waits(probe, $sformatf("core reset %0d", round));

      // The next packet is applied: infinite P header credits let the probe go
      cfg_push_modes(6'b000001);
      wait_cfg_sent();
      wait_out(probe, MODE_SETTLE + 300, "probe after infinite P header mode");
      cfg_push_modes(6'b000000);
      wait_cfg_sent();
      wait_cycles(MODE_SETTLE + 10);
      fc_class_on = 3'b111;
      fc_dirty[CLASS_P] = 1'b1;
      drain(4000, "after core reset");
    end
  endtask

  // ==========================================================================
  // reset_cfg: configuration reset alone, both resets, sweep over a crossing
  // ==========================================================================

  task automatic sweep_point(int kind, real offset_ns, real length_ns);
    int unsigned taken;
    int unsigned probe;
    wait_idle(10);

    // Stale infinite-mode words in the FIFO, then finite mode
    for (int i = 0; i < 12; i++)
      cfg_push_modes(6'b111111);
    for (int i = 0; i < 3; i++)
      cfg_push_modes(6'b000000);
    wait_cfg_sent();
    wait_cycles(MODE_SETTLE + 10);

    // Reset at an offset from the acceptance of one more finite-mode word
    taken = cfg_words_taken;
    cfg_push_modes(6'b000000);
    while (cfg_words_taken == taken) begin
      @(posedge cfg_clk);
      #(0.01);
    end
    #(offset_ns);
    case (kind)
      0: pulse_resets(1'b0, 1'b1, length_ns);
      1: pulse_resets(1'b1, 1'b0, length_ns);
      2: pulse_resets(1'b1, 1'b1, length_ns, 3.1, 1'b0);
      default: pulse_resets(1'b1, 1'b1, length_ns, 5.7, 1'b1);
    endcase
    cfg_push_modes(6'b000000);
    probe = push_watch(44, CLASS_P, 0);
    if (kind != 0) begin
      fc_class_on = 3'b110;
      wait_ready();
      fc_send(CLASS_P, 0, 0);
    end
    wait_cfg_ready();
    wait_cfg_sent();
    check_probe_waits(probe, $sformatf("reset kind %0d at %0.2f ns", kind, offset_ns));
    fc_send(CLASS_P, con_h[CLASS_P] + 1, con_d[CLASS_P]);
    drain(400, "probe release");
  endtask

  task automatic run_reset_cfg();
    int unsigned beats_before;
    fc_buf_h = '{1, 2000, 2000};
    fc_buf_d = '{30000, 30000, 30000};
    start_up();

    // Configuration reset alone in mid-traffic, packet in progress
    gen_funcs = '{0, 1, 2, 3, 17, 66, 131, 200};
    gen_rand_cls_weights = '{0, 1, 1};
    gen_rand_max_cells = 4;
    gen_mode = GEN_RANDOM;
    wait_cycles(300);
    cfg_push(32'h0100_0004, 1'b0);
    cfg_push(32'h0000_0010, 1'b0);
    cfg_push(32'h0000_0011, 1'b0);
    wait_cycles(20);
    beats_before = stat_tx_beats;
    @(posedge cfg_clk);
    #(1.3);
    pulse_resets(1'b0, 1'b1, min_reset_ns());
    cfg_push_modes(6'b000000);
    wait_cfg_ready();
    wait_cfg_sent();
    wait_cycles(100);
    if (stat_tx_beats - beats_before < 100)
      fail("egress traffic stalled during a configuration reset");
    stop_traffic();
    drain(4000, "configuration reset in mid-traffic");

    // P header credits used up for the probes
    fc_class_on = 3'b110;
    void'(push_watch(44, CLASS_P, 0));
    drain(400, "probe set-up");

    // Sweep over one word's crossing, each reset kind
    for (int step = 0; step < 12; step++)
      sweep_point(0, 0.8 * step + 0.05, min_reset_ns());
    for (int step = 0; step < 6; step++)
      sweep_point(1, 1.6 * step + 0.35, min_reset_ns() + ((step % 2) ? 0.0 : 22.0));
    for (int step = 0; step < 6; step++)
      sweep_point(2 + step % 2, 1.6 * step + 0.75, min_reset_ns());
    fc_class_on = 3'b111;
  endtask

  // ==========================================================================
  // random: mixed traffic with back-pressure, configuration and resets
  // ==========================================================================

  task automatic run_random();
    fc_buf_h     = '{24, 16, 24};
    fc_buf_d     = '{640, 256, 640};
    fc_delay_min = 4;
    fc_delay_max = 40;
    start_up();
    for (int f = 0; f < 16; f++)
      gen_funcs.push_back(f);
    for (int f = 0; f < 12; f++)
      gen_funcs.push_back(16 + rnd_below(240));
    gen_rand_cls_weights = '{5, 2, 3};
    gen_rand_max_cells = 10;
    gen_rand_gap_pct = 10;
    src_lookahead = 3;
    gen_mode = GEN_RANDOM;
    for (int part = 0; part < 12; part++) begin
      tx_ready_pct = 60 + rnd_below(41);
      cfg_push_quantum(rnd_below(16), rnd_below(40));
      cfg_push_weights(rnd_below(4), 1 + rnd_below(5), 1 + rnd_below(5), 1 + rnd_below(5));
      wait_cycles(900);
      if (part == 5) begin
        @(posedge core_clk);
        #(0.4);
        pulse_resets(1'b0, 1'b1, min_reset_ns() + rnd_below(20));
      end
      if (part == 9) begin
        @(posedge core_clk);
        #(0.05 * rnd_below(20));
        pulse_resets(1'b1, 1'b0, min_reset_ns() + rnd_below(40));
      end
    end
    stop_traffic();
    tx_ready_pct = 100;
    drain(20000, "random");
    $display("  %0d TLPs, P %0d, NP %0d, CPL %0d", total_sent, stat_cls_tlps[0], stat_cls_tlps[1], stat_cls_tlps[2]);
  endtask

  // ==========================================================================
  // fronts: an activation meeting the resume of a finalized function
  // ==========================================================================

  // The ingress carries one TLP a cycle, so B cannot be enqueued in the cycle
  // of A's first TLP. Offset 0 puts B in the cycle before it instead.
  task automatic fronts_case(int func_a, int func_b, int offset);
    int unsigned posted[$];
    int unsigned read;
    int unsigned again_a;
    int unsigned again_b;
    int          seen;
    string       what;
    what = $sformatf("functions %0d and %0d, offset %0d", func_a, func_b, offset);
    wait_idle(12);

    // Three posted TLPs of A back to back, one read of B among or after them
    if (offset == 0)
      read = push_watch(func_b, CLASS_NP, 0);
    posted.push_back(push_watch(func_a, CLASS_P, 0));
    for (int i = 1; i < 3; i++) begin
      if (i == offset)
        read = push_watch(func_b, CLASS_NP, 0);
      posted.push_back(push_watch(func_a, CLASS_P, 0));
    end
    if (offset >= 3)
      read = push_watch(func_b, CLASS_NP, 0, 1'b0, offset - 3);
    drain(400, what);
    if (was_in(read) && was_in(posted[0])) begin
      seen = int'(in_cycle_of[read]) - int'(in_cycle_of[posted[0]]);
      if (seen != ((offset == 0) ? -1 : offset))
        fail($sformatf("%s: the read was enqueued %0d cycles after the first posted TLP", what, seen));
    end

    // Both functions are served again
    again_a = push_watch(func_a, CLASS_P, 0);
    again_b = push_watch(func_b, CLASS_NP, 0, 1'b0, 2);
    wait_out(again_a, 100, $sformatf("%s, function %0d again", what, func_a));
    wait_out(again_b, 100, $sformatf("%s, function %0d again", what, func_b));
    drain(400, what);
  endtask

  task automatic run_fronts();
    int func_a;
    int func_b;
    int total;
    int share;
    start_up();
    credits_ample();
    for (int pf = 0; pf < 4; pf++) begin
      func_a = pf + 4 * (1 + 2 * pf);
      func_b = func_a + 4 * 8;
      cfg_push_quantum(func_a, 1);
      wait_cfg_sent();
      wait_cycles(MODE_SETTLE);
      for (int offset = 0; offset <= 8; offset++)
        fronts_case(func_a, func_b, offset);

      // Both backlogged: each keeps at least half its quantum share
      gen_funcs = '{func_a, func_b};
      gen_cls_of[func_a] = CLASS_P;
      gen_cls_of[func_b] = CLASS_NP;
      gen_bytes = 0;
      gen_mode  = GEN_FUNCS;
      wait_cycles(200);
      measure_window(1000);
      total = stat_func_beats[func_a] + stat_func_beats[func_b];
      foreach (gen_funcs[i]) begin
        share = total * exp_quantum[gen_funcs[i]] / (exp_quantum[func_a] + exp_quantum[func_b]);
        if (2 * stat_func_beats[gen_funcs[i]] < share)
          fail($sformatf("PF %0d: function %0d took %0d of %0d beats, its quantum share is %0d", pf, gen_funcs[i],
                         stat_func_beats[gen_funcs[i]], total, share));
      end
      $display("  PF %0d: functions %0d and %0d took %0d and %0d beats with quanta %0d and %0d", pf, func_a, func_b,
               stat_func_beats[func_a], stat_func_beats[func_b], exp_quantum[func_a], exp_quantum[func_b]);
      stop_traffic();
      drain(2000, "fronts backlog");
    end
  endtask

  // ==========================================================================
  // reuse: a waiting posted walk and the reuse of its slot
  // ==========================================================================

  // Function A, alone on its PF, keeps its turn behind completions without
  // credits while its posted TLP leaves. Every other slot of the pool is held
  // by TLPs without credits, so the slot that the posted TLP returns is the
  // only free one, and the first posted TLP of function B takes it. B's PF
  // has a posted window full of writes without data credits, so B's TLPs stay
  // queued and the second is linked behind the reused slot. Only a posted TLP
  // may take the last free slot, which is why the pair is not of A's own NP
  // or CPL queue.
  task automatic reuse_case(int pf_a, int offset);
    int unsigned hold[$];
    int unsigned posted;
    int unsigned first;
    int unsigned second;
    int          pf_b;
    int          func_a;
    int          func_b;
    string       what;
    pf_b   = (pf_a + 1) % 4;
    func_a = pf_a + 4 * (9 + pf_a);
    func_b = pf_b + 4 * 20;
    what   = $sformatf("slot of function %0d's posted TLP reused by function %0d after %0d idle cycles", func_a, func_b,
                       offset);

    // Header credits for posted TLPs only
    pulse_resets(1'b1, 1'b0, min_reset_ns());
    fc_class_on = 3'b000;
    wait_ready();
    fc_send(CLASS_P, 2000, 0);
    fc_send(CLASS_NP, 0, 0);
    fc_send(CLASS_CPL, 0, 0);

    // Reads in the two other PFs, writes in B's PF, completions of A
    for (int i = 0; i < POOL_SLOTS - 12; i++)
      src_push((pf_a + 2 + i % 2) % 4 + 4 * ((i / 2) % 64), CLASS_NP, 0);
    for (int i = 0; i < 5; i++)
      src_push(pf_b + 4 * 21, CLASS_P, 4);
    for (int i = 0; i < 6; i++)
      hold.push_back(push_watch(func_a, CLASS_CPL, 0));
    wait_in(hold[5], 2000, what);

    // A's posted TLP takes the last slot and leaves
    posted = push_watch(func_a, CLASS_P, 0);
    wait_out(posted, 200, what);
    wait_cycles(2);
    if (db.size() != POOL_SLOTS - 1)
      fail($sformatf("%s: %0d TLPs hold the pool, expected %0d", what, db.size(), POOL_SLOTS - 1));

    // B's pair, the second admitted once one read has left
    first  = push_watch(func_b, CLASS_P, 0, 1'b0, offset);
    second = push_watch(func_b, CLASS_P, 0);
    wait_in(first, 200, what);
    wait_cycles(30);
    if (was_in(second))
      fail($sformatf("%s: a posted TLP was admitted into a full pool", what));
    fc_send(CLASS_NP, 1, 0);
    wait_in(second, 200, what);
    wait_cycles(100);
    if (was_sent(first) || was_sent(second))
      fail($sformatf("%s: a posted TLP of function %0d left while its PF's posted window was blocked", what, func_b));

    // Every credit: each TLP leaves once, in queue order
    fc_class_on = 3'b111;
    for (int c = 0; c < 3; c++)
      fc_dirty[c] = 1'b1;
    drain(4000, what);
  endtask

  task automatic run_reuse();
    start_up();
    credits_ample();
    for (int pf = 0; pf < 4; pf++) begin
      reuse_case(pf, 0);
      reuse_case(pf, 6);
    end
  endtask

  // ==========================================================================
  // stale_p_last: a read after 4,096 arrivals against a waiting posted TLP
  // ==========================================================================

  // The arrival numbers are compared modulo 8192, so the case needs between
  // 4,097 and 8,191 arrivals from the first posted TLP to the last read.
  task automatic stale_case(int func, int lead_gap, int pair_gap);
    int unsigned first_posted;
    int unsigned last_posted;
    int unsigned read;
    int unsigned base;
    int unsigned span;
    int          queue;
    int          others;
    int          empty_cycles;
    int          waited;
    string       what;
    what = $sformatf("function %0d, lead gap %0d, pair gap %0d", func, lead_gap, pair_gap);
    queue  = 3 * func + CLASS_NP;
    others = 0;
    wait_idle(12);

    // One posted TLP, 4,100 reads, one TLP of another PF in every 16
    base = q_enq[queue];
    first_posted = push_watch(func, CLASS_P, 0);
    for (int i = 0; i < 4100; i++) begin
      src_push(func, CLASS_NP, 0);
      if (i % 16 == 15) begin
        src_push(1 + others % 3 + 4 * (others % 7), (others % 2) ? CLASS_CPL : CLASS_P, 16 * (others % 3));
        others++;
      end
    end

    // The last posted TLP and read
    last_posted = push_watch(func, CLASS_P, 0, 1'b0, lead_gap);
    read        = push_watch(func, CLASS_NP, 0, 1'b0, pair_gap);

    // The read queue of func stays busy until the last read arrives
    empty_cycles = 0;
    waited       = 0;
    while (!was_in(read) && waited < 20000 && errors < max_errors) begin
      @(posedge core_clk);
      waited++;
      if (q_enq[queue] != base && q_enq[queue] == q_deq[queue])
        empty_cycles++;
    end
    if (empty_cycles > 0)
      fail($sformatf("%s: the read queue ran empty in %0d cycles before the last read", what, empty_cycles));
    drain(4000, what);
    if (!was_sent(read) || !was_sent(last_posted))
      return;
    span = arrival_of[read] - arrival_of[first_posted];
    if (span <= 4096 || span >= 8192)
      fail($sformatf("%s: %0d arrivals between the first posted TLP and the last read", what, span));
    if (sop_cycle_of[read] < sop_cycle_of[last_posted])
      fail($sformatf("%s: read %0d left %0d cycles before posted TLP %0d, %0d arrivals after the first posted TLP",
                     what, read, sop_cycle_of[last_posted] - sop_cycle_of[read], last_posted, span));
    else
      $display("  %s: %0d arrivals, the read left %0d cycles after the posted TLP", what, span,
               sop_cycle_of[read] - sop_cycle_of[last_posted]);
  endtask

  task automatic run_stale_p_last();
    start_up();
    credits_ample();
    for (int lead_gap = 0; lead_gap < 2; lead_gap++)
      for (int pair_gap = 0; pair_gap <= 3; pair_gap++)
        stale_case(4, lead_gap, pair_gap);
  endtask

  // ==========================================================================
  // aged_posted: a read long after a posted TLP of its function that waits
  // ==========================================================================

  // Header-only reads and completions of functions 64 to 255, none of which
  // has a posted TLP waiting
  function automatic void push_fillers(int count, int gap);
    for (int i = 0; i < count; i++)
      src_push(64 + (7 * i) % 192, (i % 3 == 2) ? CLASS_CPL : CLASS_NP, 0, 1'b0, (i == 0) ? gap : 0);
  endfunction

  // The posted TLP of function 5 has no credits while more than 4,096 other
  // TLPs arrive, so its arrival number reads as younger than the read's in a
  // compare modulo 8192. In the late case it waits in its queue behind four
  // earlier posted TLPs of its own, and exactly those four get credits, so it
  // is committed 6,200 arrivals after it took its number.
  task automatic aged_case(bit late_commit, int gap);
    int unsigned posted;
    int unsigned read;
    int unsigned base;
    int unsigned number;
    int unsigned span;
    string       what;
    what = late_commit ? $sformatf("posted TLP numbered 2047 committed 6,200 arrivals late, gap %0d", gap)
                       : $sformatf("posted TLP numbered 100 waiting in its window, gap %0d", gap);

    // Arrival numbers count from the core reset
    pulse_resets(1'b1, 1'b0, min_reset_ns());
    fc_class_on = 3'b110;
    wait_ready();
    fc_send(CLASS_P, 0, 0);
    base = arrivals;

    // The posted TLP among NP and CPL traffic of other functions
    if (late_commit) begin
      for (int i = 0; i < 4; i++)
        src_push(5, CLASS_P, 0);
      push_fillers(2043, gap);
    end else begin
      push_fillers(100, gap);
    end
    posted = push_watch(5, CLASS_P, 0, 1'b0, gap);
    push_fillers(late_commit ? 6200 : 4100, gap);
    wait_in(posted, 4000, what);
    while ((src_q.size() > 0 || src_busy) && errors < max_errors)
      wait_cycles(1);
    if (!was_in(posted))
      return;
    number = (arrival_of[posted] - base) % 8192;
    if (number != (late_commit ? 2047 : 100))
      fail($sformatf("%s: the posted TLP took arrival number %0d", what, number));

    // In the late case, credits for the four ahead of it only, once the
    // other traffic has left, so that the read meets its commit
    if (late_commit) begin
      while (waiting_tlps > 5 && errors < max_errors)
        wait_cycles(1);
      fc_send(CLASS_P, 4, 0);
    end

    // The read of function 5 must wait for the posted TLP
    read = push_watch(5, CLASS_NP, 0, 1'b0, gap);
    wait_in(read, 400, what);
    if (!was_in(read))
      return;
    span = arrival_of[read] - arrival_of[posted];
    if (span <= 4096 || span >= 8192)
      fail($sformatf("%s: %0d arrivals between the posted TLP and the read", what, span));
    wait_cycles(200);
    if (was_sent(read))
      fail($sformatf("%s: read %0d (arrival number %0d) left while posted TLP %0d (arrival number %0d) waited",
                     what, read, (arrival_of[read] - base) % 8192, posted, number));
    else if (was_sent(posted))
      fail($sformatf("%s: posted TLP %0d left without credits", what, posted));

    // P credits: every TLP leaves once, the posted TLP ahead of the read
    fc_class_on = 3'b111;
    fc_dirty[CLASS_P] = 1'b1;
    drain(4000, what);
    if (was_sent(read) && was_sent(posted) && sop_cycle_of[read] > sop_cycle_of[posted])
      $display("  %s: %0d arrivals, the read left %0d cycles after the posted TLP", what, span,
               sop_cycle_of[read] - sop_cycle_of[posted]);
  endtask

  task automatic run_aged_posted();
    start_up();
    credits_ample();
    for (int gap = 0; gap < 4; gap++) begin
      aged_case(1'b0, gap);
      aged_case(1'b1, gap);
    end
  endtask

  // ==========================================================================
  // turns: DRR turns of backlogged functions
  // ==========================================================================

  // A backlogged function of one-beat TLPs takes exactly its quantum in each
  // turn, and the TLPs of one class of a PF leave in commit order, so they
  // leave in runs of one function as long as its quantum. The first and the
  // last run of the record may be cut. With measured functions given, the
  // TLPs of the others are left out, since their turns fall between.
  function automatic void check_turns(string what, int pf, int least, int measured[$] = '{});
    int funcs[$];
    int lengths[$];
    int checked;
    foreach (turn_order[pf][i]) begin
      if (measured.size() > 0 && !(turn_order[pf][i] inside {measured}))
        continue;
      if (funcs.size() > 0 && funcs[funcs.size() - 1] == turn_order[pf][i])
        lengths[lengths.size() - 1]++;
      else begin
        funcs.push_back(turn_order[pf][i]);
        lengths.push_back(1);
      end
    end
    checked = 0;
    for (int i = 1; i + 1 < funcs.size(); i++) begin
      checked++;
      if (lengths[i] != exp_quantum[funcs[i]]) begin
        fail($sformatf("%s: turn %0d of PF %0d took %0d TLPs of function %0d, whose quantum is %0d beats", what, i, pf,
                       lengths[i], funcs[i], exp_quantum[funcs[i]]));
        return;
      end
    end
    if (checked < least)
      fail($sformatf("%s: only %0d whole turns of PF %0d seen", what, checked, pf));
    else
      $display("  %s: %0d turns of PF %0d, each its quantum", what, checked, pf);
  endfunction

  // Quanta of functions 8 to 255, so that the quantum writes meet the pops of
  // the measured functions
  function automatic void push_other_quanta(int value);
    cfg_push({8'h01, 8'd8, 7'h0, 9'd248}, 1'b0);
    for (int i = 0; i < 248; i++)
      cfg_push(32'(value), i == 247);
  endfunction

  // TLPs of other functions that wait without credits stay through the
  // phase and are given as blocked. With a stream PF, the measured functions
  // start with a backlog for the whole phase, and single header-only
  // completions of 48 functions of the stream PF arrive in turn, each into
  // empty queues.
  task automatic turn_phase(string what, int funcs[$], int cls, int cycles_long, bit other_quanta, int blocked = 0,
                            int stream_pf = -1);
    int fewest;
    int backlog;
    int waited;
    int stream_next;
    gen_funcs = funcs;
    gen_cls   = cls;
    gen_bytes = 48;
    gen_mode  = GEN_FUNCS;
    tx_stop   = 1'b1;
    wait_waiting(blocked + ((stream_pf >= 0) ? 120 : 16) * funcs.size(), 2000);
    if (stream_pf >= 0)
      gen_mode = GEN_NONE;
    tx_stop   = 1'b0;
    wait_cycles(50);
    for (int p = 0; p < 4; p++)
      turn_order[p].delete();
    turn_record = 1'b1;
    fewest      = 1 << 30;
    stream_next = 0;
    repeat (cycles_long) begin
      @(posedge core_clk);
      if (other_quanta && cfg_q.size() == 0)
        push_other_quanta(11);
      if (stream_pf >= 0 && src_q.size() < 2) begin
        src_push(stream_pf + 4 * (16 + stream_next), CLASS_CPL, 0);
        stream_next = (stream_next + 1) % 48;
      end

      // A bounded backlog keeps the drain short
      backlog = 0;
      foreach (funcs[i]) begin
        backlog += func_waiting[funcs[i]];
        fewest = (func_waiting[funcs[i]] < fewest) ? func_waiting[funcs[i]] : fewest;
      end
      src_enable = stream_pf >= 0 || backlog < 24 * funcs.size();
    end
    turn_record = 1'b0;
    src_enable  = 1'b1;
    if (fewest < 8)
      fail($sformatf("%s: a measured function ran down to %0d waiting TLPs", what, fewest));
    check_turns(what, funcs[0] % 4, 8);
    stop_traffic();
    src_clear();
    waited = 0;
    while ((src_busy || waiting_tlps > blocked) && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waiting_tlps != blocked)
      fail($sformatf("%s: %0d TLPs waiting after the phase, expected %0d", what, waiting_tlps, blocked));
    if (blocked == 0)
      drain(4000, what);
    wait_cfg_sent();
  endtask

  task automatic run_turns();
    int funcs[$];
    start_up();
    credits_ample();

    // Two functions in each PF and class, while other functions get quanta
    cfg_push({8'h01, 8'd0, 7'h0, 9'd8}, 1'b0);
    for (int f = 0; f < 8; f++)
      cfg_push((f < 4) ? 32'd3 : 32'd5, f == 7);
    wait_cfg_sent();
    wait_cycles(MODE_SETTLE);
    for (int cls = 0; cls < 3; cls++)
      for (int pf = 0; pf < 4; pf++)
        turn_phase($sformatf("class %0d, functions %0d and %0d", cls, pf, pf + 4), '{pf, pf + 4}, cls, 400, 1'b1);

    // Six functions in each PF, one to three beats each
    cfg_push({8'h01, 8'd0, 7'h0, 9'd24}, 1'b0);
    for (int f = 0; f < 24; f++)
      cfg_push(32'(1 + (f / 4) % 3), f == 23);
    wait_cfg_sent();
    wait_cycles(MODE_SETTLE);
    for (int pf = 0; pf < 4; pf++) begin
      funcs.delete();
      for (int k = 0; k < 6; k++)
        funcs.push_back(pf + 4 * k);
      turn_phase($sformatf("six functions of PF %0d", pf), funcs, CLASS_P, 400, 1'b0);
    end

    // The default quantum after a core reset, with function 7 the last one
    // that a quantum packet named before it
    cfg_push_quantum(7, 2);
    wait_cfg_sent();
    wait_cycles(MODE_SETTLE);
    pulse_resets(1'b1, 1'b0, min_reset_ns());
    wait_ready();
    turn_phase("default quanta after a core reset", '{3, 7}, CLASS_CPL, 400, 1'b0);
  endtask

  // ==========================================================================
  // older_reads: reads that arrived before posted TLPs without credits
  // ==========================================================================

  // Only an earlier posted TLP of its function holds a read, so a read that
  // arrived just before two posted TLPs of its function leaves while they
  // wait for credits. The first posted TLP of each function takes an arrival
  // number below 2,048 and waits in its queue across number 2,048, behind
  // posted and read windows already full, and none is 2,048 arrivals old when
  // the reads get credits, since an older one may hold the reads that came
  // before it. The rounds differ in the TLPs that come first, so that the
  // functions' TLPs take other slots in each round: one to three posted TLPs
  // more in the windows, and completions without credits that hold slots
  // while the windows fill and leave before the functions arrive.
  task automatic older_reads_round(int round);
    int unsigned reads[$];
    int unsigned posted[$];
    int unsigned base;
    int          funcs;
    int          ahead;
    int          hold;
    int          waited;
    int          left;
    string       what;
    what  = $sformatf("reads before posted TLPs, round %0d", round);
    funcs = 159;
    ahead = 32 + round % 3;
    hold  = 40 * (round / 3);

    // No credits but for completions once the windows are full
    pulse_resets(1'b1, 1'b0, min_reset_ns());
    fc_class_on = 3'b000;
    wait_ready();
    fc_send(CLASS_P, 0, 0);
    fc_send(CLASS_NP, 0, 0);
    fc_send(CLASS_CPL, 0, 0);
    base = arrivals;

    // Completions, posted TLPs and reads that fill every posted and read
    // window, more completions, then a read and two posted TLPs in each
    // function, the last numbered 2,047
    for (int i = 0; i < hold; i++)
      src_push(200, CLASS_CPL, 0);
    for (int i = 0; i < ahead - 16; i++)
      src_push(240 + i % 4, CLASS_P, 0);
    for (int i = 0; i < 16; i++)
      src_push(244 + i % 4, CLASS_NP, 0);
    wait_waiting(hold + ahead, 1000);
    fc_class_on = 3'b100;
    fc_dirty[CLASS_CPL] = 1'b1;
    for (int i = 0; i < 2048 - hold - ahead - 3 * funcs; i++)
      src_push(200, CLASS_CPL, 0);
    waited = 0;
    while ((src_q.size() > 0 || src_busy || waiting_tlps > ahead) && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    for (int f = 0; f < funcs; f++) begin
      reads.push_back(push_watch(f, CLASS_NP, 0));
      posted.push_back(push_watch(f, CLASS_P, 0));
      posted.push_back(push_watch(f, CLASS_P, 0));
    end
    wait_in(posted[posted.size() - 1], 4000, what);
    if (!was_in(posted[posted.size() - 1]))
      return;
    if (arrival_of[posted[posted.size() - 1]] - base != 2047)
      fail($sformatf("%s: the last posted TLP took arrival number %0d", what,
                     arrival_of[posted[posted.size() - 1]] - base));

    // Read credits: every read leaves, no posted TLP does
    fc_send(CLASS_NP, 2000, 0);
    waited = 0;
    left   = funcs;
    while (left > 0 && waited < 3000 && errors < max_errors) begin
      @(posedge core_clk);
      waited++;
      left = 0;
      foreach (reads[i])
        left += !was_sent(reads[i]);
    end
    foreach (reads[i]) begin
      if (!was_sent(reads[i])) begin
        fail($sformatf("%s: read %0d of function %0d did not leave in %0d cycles while the later posted TLP %0d waited",
                       what, reads[i], i, waited, posted[2 * i]));
        break;
      end
    end
    foreach (posted[i]) begin
      if (was_sent(posted[i])) begin
        fail($sformatf("%s: posted TLP %0d left without credits", what, posted[i]));
        break;
      end
    end
    if (left == 0)
      $display("  %s: %0d reads left in %0d cycles", what, funcs, waited);

    // Posted credits
    fc_class_on = 3'b111;
    for (int c = 0; c < 3; c++)
      fc_dirty[c] = 1'b1;
    drain(4000, what);
  endtask

  task automatic run_older_reads();
    start_up();
    credits_ample();
    for (int round = 0; round < 9; round++)
      older_reads_round(round);
  endtask

  // ==========================================================================
  // read_before_posted: one posted TLP per function behind a full window
  // ==========================================================================

  // As in older_reads, but each function of PF 0 has a single posted TLP
  // behind its read. The posted window fills with the first of them, and the
  // reads of the other functions must still leave.
  task automatic run_read_before_posted();
    int unsigned reads[$];
    int unsigned posted[$];
    int          waited;
    int          left;
    start_up();
    credits_ample();
    pulse_resets(1'b1, 1'b0, min_reset_ns());
    fc_class_on = 3'b100;
    wait_ready();
    fc_send(CLASS_P, 0, 0);
    fc_send(CLASS_NP, 0, 0);
    for (int k = 0; k < 12; k++) begin
      reads.push_back(push_watch(4 * k, CLASS_NP, 0));
      posted.push_back(push_watch(4 * k, CLASS_P, 0));
    end
    wait_in(posted[11], 400, "read before posted");
    wait_cycles(20);
    fc_send(CLASS_NP, 2000, 0);
    waited = 0;
    left   = 12;
    while (left > 0 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
      left = 0;
      foreach (reads[i])
        left += !was_sent(reads[i]);
    end
    foreach (reads[i]) begin
      if (!was_sent(reads[i]))
        fail($sformatf("read %0d of function %0d did not leave in %0d cycles while its later posted TLP %0d waited",
                       reads[i], 4 * i, waited, posted[i]));
    end
    fc_class_on = 3'b111;
    for (int c = 0; c < 3; c++)
      fc_dirty[c] = 1'b1;
    drain(2000, "read before posted");
  endtask

  // ==========================================================================
  // turn_order: DRR turns while the DRR write port is busy
  // ==========================================================================

  // As in turns, two functions of a PF, now beside three functions whose
  // reads have no credits and while single completions of the other PF of
  // the same DRR memory arrive in turn. Their enqueues into empty queues
  // write the DRR memory, so functions that end their turns wait longer to
  // go back on the list.
  task automatic run_turn_order();
    start_up();
    credits_ample();
    pulse_resets(1'b1, 1'b0, min_reset_ns());
    fc_class_on = 3'b101;
    wait_ready();
    fc_send(CLASS_NP, 0, 0);
    cfg_push({8'h01, 8'd0, 7'h0, 9'd8}, 1'b0);
    for (int f = 0; f < 8; f++)
      cfg_push((f < 4) ? 32'd1 : 32'd2, f == 7);
    wait_cfg_sent();
    wait_cycles(MODE_SETTLE);
    for (int f = 16; f < 28; f++)
      for (int i = 0; i < 6; i++)
        src_push(f, CLASS_NP, 0);
    wait_waiting(72, 1000);
    for (int pf = 0; pf < 4; pf++)
      turn_phase($sformatf("functions %0d and %0d beside blocked reads", pf, pf + 4), '{pf, pf + 4}, CLASS_CPL, 400,
                 1'b0, 72, (pf + 2) % 4);
    fc_class_on = 3'b111;
    fc_dirty[CLASS_NP] = 1'b1;
    drain(2000, "blocked reads released");
  endtask

  // ==========================================================================
  // posted_beside: read turns beside posted TLPs of another function
  // ==========================================================================

  // Ordering holds a read only behind an earlier posted TLP of its own
  // function. One function of a PF keeps the posted window full of one-beat
  // writes that are being sent, while five functions of one-beat reads take
  // short turns, and every read turn must still take exactly its quantum.
  task automatic posted_beside_phase(int pf, int readers);
    string what;
    int    funcs[$];
    int    reads[$];
    int    fewest;
    int    backlog;
    what  = $sformatf("reads of %0d functions beside writes of function %0d", readers, pf);
    funcs = '{pf};
    gen_cls_of[pf] = CLASS_P;
    for (int i = 1; i <= readers; i++) begin
      funcs.push_back(pf + 4 * i);
      gen_cls_of[pf + 4 * i] = CLASS_NP;
    end
    gen_funcs = funcs;
    gen_bytes = 48;
    gen_mode  = GEN_FUNCS;
    tx_stop   = 1'b1;
    wait_waiting(16 * funcs.size(), 2000);
    tx_stop   = 1'b0;
    wait_cycles(50);

    // Record with bounded backlogs
    for (int p = 0; p < 4; p++)
      turn_order[p].delete();
    turn_record = 1'b1;
    fewest      = 1 << 30;
    repeat (400) begin
      @(posedge core_clk);
      backlog = 0;
      foreach (funcs[i]) begin
        backlog += func_waiting[funcs[i]];
        fewest = (func_waiting[funcs[i]] < fewest) ? func_waiting[funcs[i]] : fewest;
      end
      src_enable = backlog < 24 * funcs.size();
    end
    turn_record = 1'b0;
    src_enable  = 1'b1;
    if (fewest < 8)
      fail($sformatf("%s: a function ran down to %0d waiting TLPs", what, fewest));

    // Read runs, with the writes taken out
    foreach (turn_order[pf][i])
      if (turn_order[pf][i] != pf)
        reads.push_back(turn_order[pf][i]);
    if (reads.size() == turn_order[pf].size())
      fail($sformatf("%s: no write left during the record", what));
    turn_order[pf] = reads;
    check_turns(what, pf, 8);

    stop_traffic();
    src_clear();
    drain(4000, what);
  endtask

  task automatic run_posted_beside();
    start_up();
    credits_ample();

    // Writers 4 beats, readers 1 and 2 beats in turn
    cfg_push({8'h01, 8'd0, 7'h0, 9'd24}, 1'b0);
    for (int f = 0; f < 24; f++)
      cfg_push((f < 4) ? 32'd4 : 32'(1 + (f / 4) % 2), f == 23);
    wait_cfg_sent();
    wait_cycles(MODE_SETTLE);
    for (int pf = 0; pf < 4; pf++)
      posted_beside_phase(pf, 5);
  endtask

  // ==========================================================================
  // posted_beside_wide: read turns beside 1 KB writes in every PF
  // ==========================================================================

  // As in posted_beside, but functions 0 to 3 keep 1 KB writes with credits
  // in every PF at once, beside four readers per PF of quanta 1 to 3. The
  // writes are held to a few per function, so that the pool keeps room for
  // the reads and no reader runs dry. A read turn that takes nothing leaves
  // no run in the record and shows only as the longer turn after it.
  function automatic void wide_refill();
    int need;
    int most;
    int pick;
    while (src_q.size() < 2) begin
      most = 0;
      pick = -1;
      for (int f = 0; f < 20; f++) begin
        need = ((f < 4) ? 3 : 16) - func_waiting[f] - func_pending[f];
        if (need > most) begin
          most = need;
          pick = f;
        end
      end
      if (pick < 0)
        break;
      src_push(pick, (pick < 4) ? CLASS_P : CLASS_NP, (pick < 4) ? 1024 : 0);
    end
  endfunction

  task automatic run_posted_beside_wide();
    int turn_cycle[4][$];
    int fewest;
    int funcs[$];
    int starts[$];
    int lengths[$];
    int checked;
    int waited;
    bit missed;
    string what;
    what = "1 KB writes in every PF";
    start_up();
    credits_ample();

    // Writers 17 beats, readers 1 to 3 beats
    cfg_push({8'h01, 8'd0, 7'h0, 9'd20}, 1'b0);
    for (int f = 0; f < 20; f++)
      cfg_push((f < 4) ? 32'd17 : 32'(1 + (f / 4) % 3), f == 19);
    wait_cfg_sent();
    wait_cycles(MODE_SETTLE);

    // Backlogs before the egress opens
    tx_stop = 1'b1;
    waited  = 0;
    while (waiting_tlps < 4 * 3 + 16 * 16 && waited < 4000) begin
      @(posedge core_clk);
      wide_refill();
      waited++;
    end
    tx_stop = 1'b0;
    repeat (50) begin
      @(posedge core_clk);
      wide_refill();
    end

    // Record, with the cycle of each TLP
    for (int p = 0; p < 4; p++)
      turn_order[p].delete();
    turn_record = 1'b1;
    fewest      = 1 << 30;
    repeat (1000) begin
      @(posedge core_clk);
      wide_refill();
      for (int p = 0; p < 4; p++)
        while (turn_cycle[p].size() < turn_order[p].size())
          turn_cycle[p].push_back(cycle);
      for (int f = 4; f < 20; f++)
        fewest = (func_waiting[f] < fewest) ? func_waiting[f] : fewest;
    end
    turn_record = 1'b0;
    if (fewest < 8)
      fail($sformatf("%s: a reader ran down to %0d waiting TLPs", what, fewest));

    // Read runs of each PF, with the writes taken out
    for (int pf = 0; pf < 4; pf++) begin
      funcs.delete();
      starts.delete();
      lengths.delete();
      foreach (turn_order[pf][i]) begin
        if (turn_order[pf][i] == pf)
          continue;
        if (funcs.size() > 0 && funcs[funcs.size() - 1] == turn_order[pf][i])
          lengths[lengths.size() - 1]++;
        else begin
          funcs.push_back(turn_order[pf][i]);
          starts.push_back(turn_cycle[pf][i]);
          lengths.push_back(1);
        end
      end
      if (funcs.size() == turn_order[pf].size())
        fail($sformatf("%s: no write of function %0d left during the record", what, pf));
      checked = 0;
      missed  = 1'b0;
      for (int i = 1; i + 1 < funcs.size() && !missed; i++) begin
        checked++;
        if (lengths[i] != exp_quantum[funcs[i]]) begin
          fail($sformatf("%s: turn %0d of PF %0d from cycle %0d took %0d TLPs of function %0d, whose quantum is %0d beats",
                         what, i, pf, starts[i], lengths[i], funcs[i], exp_quantum[funcs[i]]));
          missed = 1'b1;
        end
      end
      if (!missed && checked < 20)
        fail($sformatf("%s: only %0d whole read turns of PF %0d seen", what, checked, pf));
      else if (!missed)
        $display("  %s: %0d read turns of PF %0d, each its quantum", what, checked, pf);
    end

    stop_traffic();
    src_clear();
    drain(8000, what);
  endtask


  // ==========================================================================
  // deficit_wait: a costly head waits for its deficit beside blocked reads
  // ==========================================================================

  // Function pf sends 128-byte writes (3 beats) and pf + 4 header-only
  // completions, both of quantum 1, beside three functions of the PF whose
  // reads have no credits. The reads fill their window and can take nothing,
  // but the completions can, so the writer never counts as alone and each of
  // its writes waits three turns for its deficit. The beat shares of the two
  // functions must follow their equal quanta.
  function automatic void deficit_refill(int writer, int sender);
    int writes;
    int sends;
    while (src_q.size() < 2) begin
      writes = func_waiting[writer] + func_pending[writer];
      sends  = func_waiting[sender] + func_pending[sender];
      if (writes >= 8 && sends >= 8)
        break;
      if (writes <= sends)
        src_push(writer, CLASS_P, 128);
      else
        src_push(sender, CLASS_CPL, 0);
    end
  endfunction

  task automatic deficit_phase(int pf);
    string what;
    int    writer;
    int    sender;
    int    blocked;
    int    total;
    int    fewest;
    int    waited;
    what    = $sformatf("writes and completions of PF %0d beside blocked reads", pf);
    writer  = pf;
    sender  = pf + 4;
    blocked = waiting_tlps + 9;

    // Blocked reads first, then backlogs
    for (int k = 8; k < 11; k++)
      for (int n = 0; n < 3; n++)
        src_push(pf + 4 * k, CLASS_NP, 0);
    tx_stop = 1'b1;
    while (waiting_tlps < blocked + 16) begin
      @(posedge core_clk);
      deficit_refill(writer, sender);
    end
    tx_stop = 1'b0;
    repeat (50) begin
      @(posedge core_clk);
      deficit_refill(writer, sender);
    end

    // Shares over the window
    stat_clear();
    fewest = 1 << 30;
    repeat (400) begin
      @(posedge core_clk);
      deficit_refill(writer, sender);
      fewest = (func_waiting[writer] < fewest) ? func_waiting[writer] : fewest;
      fewest = (func_waiting[sender] < fewest) ? func_waiting[sender] : fewest;
    end
    if (fewest < 3)
      fail($sformatf("%s: a function ran down to %0d waiting TLPs", what, fewest));
    total = stat_func_beats[writer] + stat_func_beats[sender];
    if (total < 60)
      fail($sformatf("%s: only %0d beats sent", what, total));
    check_near($sformatf("%s, function %0d", what, writer), stat_func_beats[writer], total / 2, 12);
    check_near($sformatf("%s, function %0d", what, sender), stat_func_beats[sender], total / 2, 12);

    // The reads stay for the next phases
    src_clear();
    waited = 0;
    while ((src_busy || waiting_tlps > blocked) && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waiting_tlps != blocked)
      fail($sformatf("%s: %0d TLPs waiting after the phase, expected %0d", what, waiting_tlps, blocked));
  endtask

  task automatic run_deficit_wait();
    start_up();
    credits_ample();

    // No read credits, quantum 1 for functions 0 to 7
    pulse_resets(1'b1, 1'b0, min_reset_ns());
    fc_class_on = 3'b101;
    wait_ready();
    fc_send(CLASS_NP, 0, 0);
    cfg_push({8'h01, 8'd0, 7'h0, 9'd8}, 1'b0);
    for (int f = 0; f < 8; f++)
      cfg_push(32'd1, f == 7);
    wait_cfg_sent();
    wait_cycles(MODE_SETTLE);
    for (int pf = 0; pf < 4; pf++)
      deficit_phase(pf);

    // The reads leave once they have credits
    fc_class_on = 3'b111;
    fc_dirty[CLASS_NP] = 1'b1;
    drain(4000, "blocked reads released");
  endtask

  // ==========================================================================
  // posted_turns: read turns behind one-TLP turns of posted writers
  // ==========================================================================

  // Two functions of one-beat reads (quantum 3) and four of header-only
  // writes (quantum 1) are activated in the order reader, four writers,
  // reader. The writers' turns take one TLP each and pass one per cycle, so
  // the posted window holds writes of other functions, being sent, while the
  // second reader's turn runs. Ordering holds a read only behind an earlier
  // posted TLP of its own function, so every read turn must take exactly its
  // quantum.
  function automatic void posted_turns_refill(int funcs[$]);
    int most;
    int pick;
    int need;
    while (src_q.size() < 2) begin
      most = 0;
      pick = -1;
      foreach (funcs[i]) begin
        need = 16 - func_waiting[funcs[i]] - func_pending[funcs[i]];
        if (need > most) begin
          most = need;
          pick = i;
        end
      end
      if (pick < 0)
        break;
      src_push(funcs[pick], (funcs[pick] / 4 < 12) ? CLASS_NP : CLASS_P, 0);
    end
  endfunction

  task automatic posted_turns_phase(int pf);
    string what;
    int    funcs[$];
    int    reads[$];
    int    fewest;
    what  = $sformatf("reads behind one-TLP write turns in PF %0d", pf);
    funcs = '{pf + 4, pf + 48, pf + 52, pf + 56, pf + 60, pf + 8};
    foreach (funcs[i])
      cfg_push_quantum(funcs[i], (funcs[i] / 4 < 12) ? 3 : 1);
    wait_cfg_sent();
    wait_cycles(MODE_SETTLE);

    // Activation order is the order of the first pushes
    tx_stop = 1'b1;
    while (waiting_tlps < 14 * funcs.size()) begin
      @(posedge core_clk);
      posted_turns_refill(funcs);
    end
    tx_stop = 1'b0;
    repeat (50) begin
      @(posedge core_clk);
      posted_turns_refill(funcs);
    end

    // Record with bounded backlogs
    for (int p = 0; p < 4; p++)
      turn_order[p].delete();
    turn_record = 1'b1;
    fewest      = 1 << 30;
    repeat (600) begin
      @(posedge core_clk);
      posted_turns_refill(funcs);
      foreach (funcs[i])
        fewest = (func_waiting[funcs[i]] < fewest) ? func_waiting[funcs[i]] : fewest;
    end
    turn_record = 1'b0;
    if (fewest < 6)
      fail($sformatf("%s: a function ran down to %0d waiting TLPs", what, fewest));

    // Read runs, with the writes taken out
    foreach (turn_order[pf][i])
      if (turn_order[pf][i] / 4 < 12)
        reads.push_back(turn_order[pf][i]);
    if (reads.size() == turn_order[pf].size())
      fail($sformatf("%s: no write left during the record", what));
    turn_order[pf] = reads;
    check_turns(what, pf, 8);

    src_clear();
    drain(4000, what);
  endtask

  task automatic run_posted_turns();
    start_up();
    credits_ample();
    for (int pf = 0; pf < 4; pf++)
      posted_turns_phase(pf);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  task automatic run_named(string name);
    if (name == "workload")
      run_workload();
    else if (name == "latency")
      run_latency();
    else if (name == "streams")
      run_streams();
    else if (name == "ordering")
      run_ordering();
    else if (name == "credits")
      run_credits();
    else if (name == "config")
      run_config();
    else if (name == "pool")
      run_pool();
    else if (name == "sched")
      run_sched();
    else if (name == "reset_core")
      run_reset_core();
    else if (name == "reset_cfg")
      run_reset_cfg();
    else if (name == "random")
      run_random();
    else if (name == "fronts")
      run_fronts();
    else if (name == "reuse")
      run_reuse();
    else if (name == "stale_p_last")
      run_stale_p_last();
    else if (name == "aged_posted")
      run_aged_posted();
    else if (name == "turns")
      run_turns();
    else if (name == "turn_order")
      run_turn_order();
    else if (name == "older_reads")
      run_older_reads();
    else if (name == "read_before_posted")
      run_read_before_posted();
    else if (name == "posted_beside")
      run_posted_beside();
    else if (name == "posted_beside_wide")
      run_posted_beside_wide();
    else if (name == "deficit_wait")
      run_deficit_wait();
    else if (name == "posted_turns")
      run_posted_turns();
    else if (port_fault_run(name))
      run_port_fault(name);
    else
      run_sched_fault(name);
  endtask

  // A run may chain several, as in +test=sched+fronts, because sign-off takes
  // at most twelve runs.
  initial begin
    string test;
    string names[$];
    int    first;
    int    seed;
    config_defaults();
    bench_core_reset();
    src_clear();
    stat_clear();
    if ($test$plusargs("trace"))
      trace_on = 1'b1;
    if ($value$plusargs("seed=%d", seed))
      rng_state = mix32(seed) | 32'h1;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 20;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $display("txarb bench: run %s, core_clk %0.3f ns, cfg_clk %0.3f ns", test, core_period_ns, cfg_period_ns);
    first = 0;
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == "+") begin
        names.push_back(test.substr(first, i - 1));
        first = i + 1;
      end
    end
    foreach (names[i]) begin
      if (errors >= max_errors)
        break;
      if (i > 0) begin
        $display("  next in the chain: %s at cycle %0d", names[i], cycle);
        bench_defaults();
      end
      run_named(names[i]);
      if (db.size() != 0)
        fail($sformatf("%0d TLPs still queued at the end of %s", db.size(), names[i]));
    end
    $display("  %0d TLPs checked, %0d core resets, %0d configuration resets, %0d quiet room checks, %0d cycles",
             total_sent, core_resets, cfg_resets, quiet_checks, cycle);
    finish_run();
  end
