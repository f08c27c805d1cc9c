// ============================================================================
// txarb_tb_env.svh : drivers, monitors and scoreboard of the txarb bench
// ============================================================================

  // ==========================================================================
  // Constants and records
  // ==========================================================================

  localparam int CLASS_P   = 0;
  localparam int CLASS_NP  = 1;
  localparam int CLASS_CPL = 2;

  localparam int POOL_SLOTS            = 512;
  localparam int POOL_CELLS            = 512;
  localparam int MODE_SETTLE           = 100;
  localparam int READY_AFTER_RESET     = 300;
  localparam int CFG_READY_AFTER_RESET = 120;
  localparam int QUIET_CYCLES          = 16;
  localparam int LIST_DEPTH            = 8192;

  localparam int GEN_NONE   = 0;
  localparam int GEN_LIST   = 1;
  localparam int GEN_FUNCS  = 2;
  localparam int GEN_ROTATE = 3;
  localparam int GEN_RANDOM = 4;

  typedef struct {
    int unsigned id;
    int          func;
    int          cls;
    int          bytes;
    bit          ro;
    int          gap;
    bit          no_room;
    int          exp_beats;
    int          exp_last;
    int          exp_credits;
    int unsigned arrival;
    int unsigned qpos;
    int unsigned in_cycle;
    int unsigned sop_cycle;
  } tlp_t;

  typedef struct {
    int unsigned due;
    int          cls;
    int          hdr;
    int          data;
  } fc_return_t;

  typedef struct {
    int cls;
    int hdr;
    int data;
  } fc_update_t;

  typedef struct {
    logic [31:0] data;
    bit          last;
  } cfg_word_t;

  // ==========================================================================
  // Sizes and credits of a TLP
  // ==========================================================================

  function automatic int cells_of(int bytes);
    return (bytes + 63) / 64;
  endfunction

  function automatic int in_beats_of(int bytes);
    return (bytes == 0) ? 1 : cells_of(bytes);
  endfunction

  function automatic int egress_beats_of(int bytes);
    return (16 + bytes + 63) / 64;
  endfunction

  function automatic int last_dwords_of(int bytes);
    int dwords;
    dwords = ((16 + bytes) / 4) % 16;
    return (dwords == 0) ? 16 : dwords;
  endfunction

  function automatic int data_credits_of(int bytes);
    return (bytes + 15) / 16;
  endfunction

  function automatic int max_cells_of(int cls);
    return (cls == CLASS_NP) ? 1 : 64;
  endfunction

  function automatic bit credit_allows(int limit, int consumed, int needed, int bits);
    int unsigned modulus;
    int unsigned gap;
    modulus = 32'd1 << bits;
    gap = (int'(limit) - (consumed + needed)) & (modulus - 1);
    return gap <= modulus / 2;
  endfunction

  // ==========================================================================
  // Pseudo-random numbers and payload
  // ==========================================================================

  logic [31:0] rng_state = 32'h2545_F491;

  function automatic int unsigned rnd();
    logic [31:0] x;
    x = rng_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state = x;
    return x;
  endfunction

  // The cfg_clk source draws its idle values from a generator of its own,
  // because its falling edges coincide with core_clk's every 20 ns and the
  // order of the two processes at one time is not defined.
  logic [31:0] cfg_rng_state = 32'h9E37_79B9;

  function automatic int unsigned cfg_rnd();
    logic [31:0] x;
    x = cfg_rng_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    cfg_rng_state = x;
    return x;
  endfunction

  function automatic int rnd_below(int n);
    if (n <= 1)
      return 0;
    return int'(rnd() % n);
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] payload_dword(int unsigned id, int unsigned index);
    return mix32(id * 32'h9E37_79B9 + index);
  endfunction

  function automatic logic [127:0] header_of(tlp_t t);
    logic [31:0] dword0;
    dword0 = mix32(t.id ^ 32'h5BD1_E995) & 32'hFF00_1FFF;
    dword0[13] = t.ro;
    dword0[15:14] = t.cls[1:0];
    dword0[23:16] = t.func[7:0];
    return {mix32(t.id ^ 32'hDEAD_BEEF), mix32(t.id + 32'h0123_4567), t.id, dword0};
  endfunction

  function automatic logic [31:0] junk32();
    return rnd();
  endfunction

  // ==========================================================================
  // Run state
  // ==========================================================================

  int unsigned cycle    = 0;
  int          errors   = 0;
  string       first_error = "";
  bit          trace_on = 1'b0;
  bit          finished = 1'b0;
  int unsigned watchdog_cycles = 400000;
  int          max_errors      = 20;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors == 1)
      first_error = text;
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (trace_on)
      $display("TRACE %0d END %0d", cycle, (db.size() == 0) ? 1 : 0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (!finished && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (!finished && errors >= max_errors)
      finish_run();
  end

  // ==========================================================================
  // Reset state of the bench
  // ==========================================================================

  bit          core_judge         = 1'b0;
  bit          cfg_judge          = 1'b0;
  int          core_reset_edges   = 0;
  int          cfg_reset_edges    = 0;
  int unsigned core_release_cycle = 0;
  bit          ready_seen         = 1'b0;
  bit          ready_late_flagged = 1'b0;
  int          cfg_since_release  = 0;
  bit          cfg_ready_seen     = 1'b0;
  bit          cfg_late_flagged   = 1'b0;
  int unsigned core_resets        = 0;
  int unsigned cfg_resets         = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_reset_edges <= core_reset_edges + 1;
    else
      core_reset_edges <= 0;
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n || !core_rst_n)
      cfg_reset_edges <= cfg_reset_edges + 1;
    else
      cfg_reset_edges <= 0;
    if (cfg_rst_n && core_rst_n)
      cfg_since_release <= cfg_since_release + 1;
    else
      cfg_since_release <= 0;
  end

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  tlp_t        db[int unsigned];
  int unsigned q_enq[768];
  int unsigned q_deq[768];
  int unsigned posted_arrival[int unsigned];
  int          func_waiting[256];
  int          func_pending[256];
  int          waiting_tlps  = 0;
  int          pool_cells    = 0;
  int unsigned arrivals      = 0;
  int unsigned next_id       = 1;

  bit          ing_open  = 1'b0;
  int          ing_cls   = 0;

  // Egress monitor
  bit          mon_in_tlp = 1'b0;
  bit          mon_skip   = 1'b0;
  tlp_t        mon_tlp;
  int          mon_beat   = 0;

  // Figures and statistics
  int unsigned stat_tx_beats     = 0;
  int unsigned stat_tx_tlps      = 0;
  int unsigned stat_dma_beats    = 0;
  int unsigned stat_dma_offered  = 0;
  int unsigned stat_dma_stalled  = 0;
  int unsigned stat_func_beats[256];
  int unsigned stat_pf_beats[4];
  int unsigned stat_cls_tlps[3];
  int          stat_min_waiting  = 0;
  int unsigned stat_start_cycle  = 0;
  int unsigned last_dma_cycle    = 0;
  int unsigned total_sent        = 0;
  bit          watch[int unsigned];
  int unsigned in_cycle_of[int unsigned];
  int unsigned arrival_of[int unsigned];
  int unsigned sop_cycle_of[int unsigned];
  int unsigned p_data_total      = 0;
  bit          turn_record       = 1'b0;
  int          turn_order[4][$];
  int unsigned turn_cycle[4][$];

`ifdef TXARB_TB_DECISIONS
  // Scheduling decisions, one per TLP taken into a class window. This block
  // reads the DRR commit inside the design, which the sign-off bench may not
  // do, so only the builds of make bench-order and bench-depth define
  // TXARB_TB_DECISIONS.
  int          decision_func[4][$];
  int unsigned decision_cycle[4][$];

  always @(posedge core_clk) begin
    if (turn_record && dut.write_valid) begin
      decision_func[dut.write_pf].push_back({dut.write_member, dut.write_pf});
      decision_cycle[dut.write_pf].push_back(cycle);
    end
  end
`endif

  function automatic void stat_clear();
    stat_tx_beats    = 0;
    stat_tx_tlps     = 0;
    stat_dma_beats   = 0;
    stat_dma_offered = 0;
    stat_dma_stalled = 0;
    foreach (stat_func_beats[f])
      stat_func_beats[f] = 0;
    foreach (stat_pf_beats[p])
      stat_pf_beats[p] = 0;
    foreach (stat_cls_tlps[c])
      stat_cls_tlps[c] = 0;
    stat_min_waiting = waiting_tlps;
    stat_start_cycle = cycle;
  endfunction

  // ==========================================================================
  // Credit model and controller
  // ==========================================================================

  int          lim_h[3];
  int          lim_d[3];
  int          con_h[3];
  int          con_d[3];
  bit          upd_seen[3];
  int unsigned upd_first_cycle[3];
  bit   [5:0]  mode_inf        = '0;
  bit   [5:0]  mode_unsure     = '0;
  int unsigned mode_change_cycle[6];
  bit   [5:0]  mode_wait_init  = '0;

  int          fc_buf_h[3]   = '{2000, 2000, 2000};
  int          fc_buf_d[3]   = '{30000, 30000, 30000};
  int          fc_ret_h[3];
  int          fc_ret_d[3];
  bit          fc_dirty[3];
  int unsigned fc_last_sent[3];
  int          fc_delay_min  = 8;
  int          fc_delay_max  = 16;
  int          fc_refresh    = 64;
  int unsigned fc_resume_cycle = 0;
  int          fc_next_class = 0;
  bit   [2:0]  fc_class_on   = 3'b111;
  fc_return_t  fc_returns[$];
  fc_update_t  fc_manual[$];
  int unsigned fc_manual_cycle = 0;

  function automatic void credits_reset_model();
    for (int c = 0; c < 3; c++) begin
      lim_h[c]        = 0;
      lim_d[c]        = 0;
      con_h[c]        = 0;
      con_d[c]        = 0;
      upd_seen[c]     = 1'b0;
      fc_ret_h[c]     = 0;
      fc_ret_d[c]     = 0;
      fc_dirty[c]     = 1'b1;
      fc_last_sent[c] = 0;
    end
    fc_returns.delete();
    fc_manual.delete();
    mode_inf       = '0;
    mode_unsure    = '0;
    mode_wait_init = '0;
    for (int b = 0; b < 6; b++)
      mode_change_cycle[b] = 0;
  endfunction

  function automatic void fc_send(int cls, int hdr, int data);
    fc_update_t update;
    update.cls  = cls;
    update.hdr  = hdr & 12'hFFF;
    update.data = data & 16'hFFFF;
    fc_manual.push_back(update);
  endfunction

  function automatic bit mode_settled(int bit_index);
    return !mode_wait_init[bit_index] && (cycle - mode_change_cycle[bit_index] >= MODE_SETTLE);
  endfunction

  // Credits are checked against the newest limit sent, because limits only grow.
  function automatic void check_credits(tlp_t t);
    int needed;
    int bit_index;
    if (!upd_seen[t.cls] || cycle <= upd_first_cycle[t.cls])
      fail($sformatf("TLP %0d of class %0d sent before the first credit update since the core reset", t.id, t.cls));
    for (int kind = 0; kind < 2; kind++) begin
      bit_index = 2 * t.cls + kind;
      needed = (kind == 0) ? 1 : t.exp_credits;
      if (!mode_settled(bit_index))
        mode_unsure[bit_index] = 1'b1;
      if (mode_unsure[bit_index] || mode_inf[bit_index])
        continue;
      if (kind == 0) begin
        if (!credit_allows(lim_h[t.cls], con_h[t.cls], needed, 12))
          fail($sformatf("TLP %0d of class %0d sent without header credits: limit %0d, consumed %0d",
                         t.id, t.cls, lim_h[t.cls], con_h[t.cls]));
        con_h[t.cls] = (con_h[t.cls] + needed) & 12'hFFF;
      end else begin
        if (!credit_allows(lim_d[t.cls], con_d[t.cls], needed, 16))
          fail($sformatf("TLP %0d of class %0d sent without data credits: limit %0d, consumed %0d, needed %0d",
                         t.id, t.cls, lim_d[t.cls], con_d[t.cls], needed));
        con_d[t.cls] = (con_d[t.cls] + needed) & 16'hFFFF;
      end
    end
  endfunction

  function automatic void drive_fc();
    fc_update_t update;
    bit         found;
    int         c;
    fc_valid        = 1'b0;
    fc_class        = 2'(rnd());
    fc_hdr_credits  = 12'(rnd());
    fc_data_credits = 16'(rnd());
    if (!core_rst_n)
      return;
    while (fc_returns.size() > 0 && fc_returns[0].due <= cycle) begin
      c = fc_returns[0].cls;
      fc_ret_h[c] = (fc_ret_h[c] + fc_returns[0].hdr) & 12'hFFF;
      fc_ret_d[c] = (fc_ret_d[c] + fc_returns[0].data) & 16'hFFFF;
      fc_dirty[c] = 1'b1;
      void'(fc_returns.pop_front());
    end
    found = 1'b0;
    if (fc_manual.size() > 0) begin
      update = fc_manual.pop_front();
      found  = 1'b1;
      fc_manual_cycle = cycle;
    end else if (cycle >= fc_resume_cycle) begin
      for (int step = 0; step < 3 && !found; step++) begin
        c = (fc_next_class + step) % 3;
        if (fc_class_on[c] && (fc_dirty[c] || (fc_refresh > 0 && cycle - fc_last_sent[c] >= fc_refresh))) begin
          update.cls  = c;
          update.hdr  = (fc_ret_h[c] + fc_buf_h[c]) & 12'hFFF;
          update.data = (fc_ret_d[c] + fc_buf_d[c]) & 16'hFFFF;
          fc_dirty[c] = 1'b0;
          fc_next_class = (c + 1) % 3;
          found = 1'b1;
        end
      end
    end
    if (!found)
      return;
    fc_valid        = 1'b1;
    fc_class        = update.cls[1:0];
    fc_hdr_credits  = update.hdr[11:0];
    fc_data_credits = update.data[15:0];
    lim_h[update.cls] = update.hdr;
    lim_d[update.cls] = update.data;
    fc_last_sent[update.cls] = cycle;
    if (!upd_seen[update.cls]) begin
      upd_seen[update.cls] = 1'b1;
      upd_first_cycle[update.cls] = cycle;
    end
    if (trace_on)
      $display("TRACE %0d FC %0d %0d %0d", cycle, update.cls, update.hdr, update.data);
  endfunction

  function automatic void fc_return(tlp_t t);
    fc_return_t item;
    item.due  = cycle + fc_delay_min + rnd_below(fc_delay_max - fc_delay_min + 1);
    item.cls  = t.cls;
    item.hdr  = mode_inf[2 * t.cls] ? 0 : 1;
    item.data = mode_inf[2 * t.cls + 1] ? 0 : t.exp_credits;
    if (fc_returns.size() > 0 && fc_returns[fc_returns.size() - 1].due > item.due)
      item.due = fc_returns[fc_returns.size() - 1].due;
    fc_returns.push_back(item);
  endfunction

  // ==========================================================================
  // Configuration model
  // ==========================================================================

  int          exp_quantum[256];
  int          exp_weight[4];
  bit          cfgd_in_packet = 1'b0;
  bit          cfgd_discard   = 1'b0;
  int          cfgd_opcode    = 0;
  int          cfgd_remaining = 0;
  int          cfgd_target    = 0;
  int unsigned cfg_words_taken = 0;
  int unsigned modes_packets   = 0;

  function automatic void config_defaults();
    foreach (exp_quantum[f])
      exp_quantum[f] = 8;
    foreach (exp_weight[p])
      exp_weight[p] = 1;
  endfunction

  function automatic void set_modes(bit [5:0] value);
    for (int b = 0; b < 6; b++) begin
      if (value[b] != mode_inf[b]) begin
        mode_change_cycle[b] = cycle;
        mode_wait_init[b] = !ready_seen;
      end
    end
    mode_inf = value;
    modes_packets++;
  endfunction

  function automatic void cfg_decode(logic [31:0] data, bit last);
    if (!cfgd_in_packet && !cfgd_discard) begin
      cfgd_opcode = data[31:24];
      cfgd_remaining = 0;
      if (cfgd_opcode == 1) begin
        cfgd_target    = data[23:16];
        cfgd_remaining = data[8:0];
      end else if (cfgd_opcode == 2) begin
        cfgd_remaining = 1;
      end else if (cfgd_opcode == 3) begin
        set_modes(data[5:0]);
      end
    end else if (!cfgd_discard && cfgd_remaining > 0) begin
      if (cfgd_opcode == 1) begin
        exp_quantum[cfgd_target] = (data[9:0] == 0) ? 1 : int'(data[9:0]);
        cfgd_target = (cfgd_target + 1) % 256;
      end else if (cfgd_opcode == 2) begin
        for (int p = 0; p < 4; p++)
          exp_weight[p] = (data[8*p +: 8] == 0) ? 1 : int'(data[8*p +: 8]);
      end
      cfgd_remaining--;
    end
    cfgd_in_packet = !last;
    if (last) begin
      cfgd_discard   = 1'b0;
      cfgd_remaining = 0;
    end
  endfunction

  // ==========================================================================
  // Configuration source and checks (cfg_clk)
  // ==========================================================================

  cfg_word_t   cfg_q[$];
  bit          cfg_taken      = 1'b0;
  bit          cfg_src_in_packet = 1'b0;

  function automatic void cfg_push(logic [31:0] data, bit last);
    cfg_word_t word;
    word.data = data;
    word.last = last;
    cfg_q.push_back(word);
  endfunction

  function automatic void cfg_push_modes(bit [5:0] value);
    cfg_push({8'h03, 18'h0, value}, 1'b1);
  endfunction

  function automatic void cfg_push_weights(int w0, int w1, int w2, int w3);
    cfg_push(32'h0200_0000, 1'b0);
    cfg_push({w3[7:0], w2[7:0], w1[7:0], w0[7:0]}, 1'b1);
  endfunction

  function automatic void cfg_push_quantum(int first, int value);
    cfg_push({8'h01, first[7:0], 7'h0, 9'd1}, 1'b0);
    cfg_push({22'h0, value[9:0]}, 1'b1);
  endfunction

  // A core reset that falls less than this before cfg_clk edge 1 may be
  // missed by that edge, so cfg_pkt_ready can still be high at edge 2.
  localparam real CFG_SETUP_WINDOW_NS = 0.1;

  int  core_reset_cfg_edge = 0;
  real core_reset_counted  = -1.0;
  real core_reset_lead_ns  = 0.0;
  bit  core_reset_in_setup = 1'b0;

  always @(posedge cfg_clk) begin
    logic ready_edge;
    bit   ready_may_be_high;
    ready_edge = cfg_pkt_ready;
    if (!cfg_judge && cfg_reset_edges >= 3)
      cfg_judge = 1'b1;

    // cfg_clk edges since the core reset fell
    if (!core_rst_n && $realtime > core_rst_fall_time) begin
      if (core_reset_counted != core_rst_fall_time) begin
        core_reset_counted  = core_rst_fall_time;
        core_reset_cfg_edge = 0;
        core_reset_lead_ns  = $realtime - core_rst_fall_time;
        core_reset_in_setup = core_reset_lead_ns < CFG_SETUP_WINDOW_NS;
      end
      core_reset_cfg_edge++;
    end else begin
      core_reset_cfg_edge = 0;
    end
    ready_may_be_high = core_reset_cfg_edge == 1 || (core_reset_cfg_edge == 2 && core_reset_in_setup);

    cfg_taken = 1'b0;
    if (cfg_judge) begin
      if (!cfg_rst_n && $realtime > cfg_rst_fall_time && ready_edge !== 1'b0)
        fail($sformatf("cfg_pkt_ready is not low at cfg_clk edge %0d of a configuration reset", cfg_reset_edges + 1));
      if (!core_rst_n && core_reset_cfg_edge > 0 && !ready_may_be_high && ready_edge !== 1'b0)
        fail($sformatf("cfg_pkt_ready is not low at cfg_clk edge %0d of a core reset asserted %0.3f ns before edge 1",
                       core_reset_cfg_edge, core_reset_lead_ns));
      if (cfg_rst_n && core_rst_n && !cfg_ready_seen) begin
        if (ready_edge === 1'b1)
          cfg_ready_seen = 1'b1;
        else if (cfg_since_release > CFG_READY_AFTER_RESET && !cfg_late_flagged) begin
          fail($sformatf("cfg_pkt_ready still low %0d cfg_clk cycles after the resets ended", cfg_since_release));
          cfg_late_flagged = 1'b1;
        end
      end
      cfg_taken = cfg_rst_n && cfg_pkt_valid && ready_edge === 1'b1;
    end
    if (cfg_taken) begin
      void'(cfg_q.pop_front());
      cfg_words_taken++;
      cfg_src_in_packet = !cfg_pkt_last;

      // A word taken after the core reset fell is accepted as before it and
      // then cleared with the settings. The rest of its packet is discarded.
      if (core_rst_n) begin
        cfg_decode(cfg_pkt_data, cfg_pkt_last);
      end else begin
        cfgd_discard   = !cfg_pkt_last;
        cfgd_in_packet = 1'b0;
        cfgd_remaining = 0;
      end
      if (trace_on)
        $display("TRACE %0d CFGW %08h %0d", cycle, cfg_pkt_data, cfg_pkt_last);
    end
  end

  always @(negedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_pkt_valid = 1'b0;
    end else if (!(cfg_pkt_valid && !cfg_taken)) begin
      if (cfg_q.size() > 0) begin
        cfg_pkt_valid = 1'b1;
        cfg_pkt_data  = cfg_q[0].data;
        cfg_pkt_last  = cfg_q[0].last;
      end else begin
        cfg_pkt_valid = 1'b0;
        cfg_pkt_data  = cfg_rnd();
        cfg_pkt_last  = 1'(cfg_rnd());
      end
    end
  end

  // ==========================================================================
  // DMA source
  // ==========================================================================

  tlp_t src_q[$];
  tlp_t src_cur;
  bit   src_busy          = 1'b0;
  int   src_beat          = 0;
  int   src_gap           = -1;
  bit   src_enable        = 1'b1;
  bit   src_respect_room  = 1'b1;
  int   src_lookahead     = 1;
  int   src_mid_gap_pct   = 0;
  int   src_pause_beat    = -1;
  int   src_pause_cycles  = 0;
  bit   dma_taken         = 1'b0;
  bit   dma_held_no_room  = 1'b0;
  int   dma_no_room_low   = 0;

  function automatic tlp_t make_tlp(int func, int cls, int bytes, bit ro, int gap);
    tlp_t t;
    t.id          = next_id;
    next_id++;
    t.func        = func & 255;
    t.cls         = cls;
    t.bytes       = bytes;
    t.ro          = ro;
    t.gap         = gap;
    t.no_room     = 1'b0;
    t.exp_beats   = egress_beats_of(bytes);
    t.exp_last    = last_dwords_of(bytes);
    t.exp_credits = data_credits_of(bytes);
    t.arrival     = 0;
    t.qpos        = 0;
    t.in_cycle    = 0;
    t.sop_cycle   = 0;
    return t;
  endfunction

  function automatic void src_push_tlp(tlp_t t);
    src_q.push_back(t);
    func_pending[t.func]++;
  endfunction

  function automatic void src_clear();
    src_q.delete();
    for (int f = 0; f < 256; f++)
      func_pending[f] = 0;
  endfunction

  function automatic void src_push(int func, int cls, int bytes, bit ro = 1'b0, int gap = 0);
    src_push_tlp(make_tlp(func, cls, bytes, ro, gap));
  endfunction

  function automatic void present_beat();
    int nbeats;
    int dwords;
    int index;
    nbeats = in_beats_of(src_cur.bytes);
    dwords = src_cur.bytes / 4;
    dma_valid = 1'b1;
    dma_sop   = (src_beat == 0);
    dma_eop   = (src_beat == nbeats - 1);
    for (int i = 0; i < 16; i++) begin
      index = 16 * src_beat + i;
      dma_data[32*i +: 32] = (index < dwords) ? payload_dword(src_cur.id, index) : junk32();
    end
    if (dma_sop) begin
      dma_hdr   = header_of(src_cur);
      dma_func  = src_cur.func[7:0];
      dma_class = src_cur.cls[1:0];
    end else begin
      dma_hdr   = {junk32(), junk32(), junk32(), junk32()};
      dma_func  = 8'(rnd());
      dma_class = 2'(rnd());
    end
    if (dma_eop)
      dma_last_bytes = (src_cur.bytes == 0) ? 7'd0 : 7'(src_cur.bytes - 64 * (nbeats - 1));
    else
      dma_last_bytes = 7'(rnd());
  endfunction

  function automatic void drive_idle_dma();
    dma_valid      = 1'b0;
    dma_sop        = 1'(rnd());
    dma_eop        = 1'(rnd());
    dma_func       = 8'(rnd());
    dma_class      = 2'(rnd());
    dma_last_bytes = 7'(rnd());
    dma_hdr[31:0]  = junk32();
    dma_data[31:0] = junk32();
  endfunction

  function automatic void drive_dma(logic [2:0] room_now);
    int pick;
    if (!core_rst_n) begin
      drive_idle_dma();
      src_busy = 1'b0;
      return;
    end
    if (dma_valid && !dma_taken)
      return;
    drive_idle_dma();
    if (src_busy) begin
      if (src_beat == src_pause_beat && src_pause_cycles > 0)
        src_pause_cycles--;
      else if (src_mid_gap_pct == 0 || rnd_below(100) >= src_mid_gap_pct)
        present_beat();
    end else if (src_enable && src_q.size() > 0) begin
      if (src_gap < 0)
        src_gap = src_q[0].gap;
      if (src_gap > 0) begin
        src_gap--;
      end else begin
        pick = -1;
        for (int i = 0; i < src_lookahead && i < src_q.size() && pick < 0; i++) begin
          if (!src_respect_room || src_q[i].no_room || room_now[src_q[i].cls] === 1'b1)
            pick = i;
        end
        if (pick >= 0) begin
          src_cur = src_q[pick];
          src_q.delete(pick);
          func_pending[src_cur.func]--;
          src_busy = 1'b1;
          src_beat = 0;
          present_beat();
        end
      end
    end
  endfunction

  function automatic void on_dma_beat();
    int q;
    stat_dma_beats++;
    last_dma_cycle = cycle;
    if (dma_sop) begin
      ing_open = 1'b1;
      ing_cls  = src_cur.cls;
      dma_held_no_room = src_cur.no_room;
    end
    src_beat++;
    if (dma_eop) begin
      ing_open = 1'b0;
      src_busy = 1'b0;
      src_gap  = -1;
      src_cur.arrival  = arrivals;
      arrivals++;
      src_cur.in_cycle = cycle;
      q = 3 * src_cur.func + src_cur.cls;
      src_cur.qpos = q_enq[q];
      q_enq[q]++;
      db[src_cur.id] = src_cur;
      waiting_tlps++;
      func_waiting[src_cur.func]++;
      pool_cells += cells_of(src_cur.bytes);
      if (src_cur.cls == CLASS_P)
        posted_arrival[posted_key(src_cur.func, src_cur.qpos)] = src_cur.arrival;
      dma_held_no_room = 1'b0;
      if (watch.exists(src_cur.id)) begin
        in_cycle_of[src_cur.id] = cycle;
        arrival_of[src_cur.id]  = src_cur.arrival;
      end
      if (trace_on)
        $display("TRACE %0d IN %0d %0d %0d %0d %0d", cycle, src_cur.id, src_cur.func, src_cur.cls,
                 src_cur.bytes, src_cur.ro);
    end
  endfunction

  // ==========================================================================
  // Egress sink and monitor
  // ==========================================================================

  int           tx_ready_pct    = 100;
  bit           tx_stop         = 1'b0;
  bit           tx_taken        = 1'b0;
  bit           tx_valid_prev   = 1'b0;
  bit           tx_ready_prev   = 1'b0;
  logic [511:0] tx_data_prev;
  logic         tx_sop_prev;
  logic         tx_eop_prev;
  logic [4:0]   tx_dwords_prev;

  function automatic void drive_tx_ready();
    if (tx_stop)
      tx_ready = 1'b0;
    else if (tx_ready_pct >= 100)
      tx_ready = 1'b1;
    else
      tx_ready = rnd_below(100) < tx_ready_pct;
  endfunction

  function automatic logic [31:0] stream_dword(tlp_t t, logic [127:0] header, int index);
    if (index < 4)
      return header[32*index +: 32];
    return payload_dword(t.id, index - 4);
  endfunction

  function automatic int unsigned posted_key(int func, int unsigned qpos);
    return (func << 24) | (qpos & 32'h00FF_FFFF);
  endfunction

  // Posted TLPs of one function leave in queue order, so the oldest one
  // waiting is the next in its queue.
  function automatic int unsigned oldest_posted(int func);
    int unsigned key;
    key = posted_key(func, q_deq[3 * func + CLASS_P]);
    if (q_enq[3 * func + CLASS_P] == q_deq[3 * func + CLASS_P] || !posted_arrival.exists(key))
      return 32'hFFFF_FFFF;
    return posted_arrival[key];
  endfunction

  function automatic void on_tx_sop();
    int unsigned id;
    int          q;
    id = tx_data[63:32];
    mon_in_tlp = 1'b1;
    mon_beat   = 0;
    mon_skip   = 1'b0;
    if (!db.exists(id)) begin
      fail($sformatf("tx TLP with id %0d (header %h) was never queued, or was queued before a core reset",
                     id, tx_data[127:0]));
      mon_skip = 1'b1;
      return;
    end
    mon_tlp = db[id];
    if (mon_tlp.sop_cycle != 0) begin
      fail($sformatf("TLP %0d sent twice", id));
      mon_skip = 1'b1;
      return;
    end
    mon_tlp.sop_cycle = cycle;
    db[id].sop_cycle  = cycle;
    q = 3 * mon_tlp.func + mon_tlp.cls;
    if (mon_tlp.qpos != q_deq[q])
      fail($sformatf("TLP %0d of function %0d class %0d leaves at queue place %0d, expected place %0d",
                     id, mon_tlp.func, mon_tlp.cls, mon_tlp.qpos, q_deq[q]));
    q_deq[q] = mon_tlp.qpos + 1;
    if (mon_tlp.cls == CLASS_P) begin
      if (posted_arrival.exists(posted_key(mon_tlp.func, mon_tlp.qpos)))
        posted_arrival.delete(posted_key(mon_tlp.func, mon_tlp.qpos));
    end else if (!(mon_tlp.cls == CLASS_CPL && mon_tlp.ro)) begin
      if (oldest_posted(mon_tlp.func) < mon_tlp.arrival)
        fail($sformatf("TLP %0d (class %0d, ro %0d) of function %0d passes an earlier posted TLP",
                       id, mon_tlp.cls, mon_tlp.ro, mon_tlp.func));
    end
    check_credits(mon_tlp);
    waiting_tlps--;
    func_waiting[mon_tlp.func]--;
    if (waiting_tlps < stat_min_waiting)
      stat_min_waiting = waiting_tlps;
    stat_tx_tlps++;
    stat_cls_tlps[mon_tlp.cls]++;
    if (watch.exists(id))
      sop_cycle_of[id] = cycle;
    if (mon_tlp.cls == CLASS_P)
      p_data_total += mon_tlp.exp_credits;
    if (turn_record) begin
      turn_order[mon_tlp.func % 4].push_back(mon_tlp.func);
      turn_cycle[mon_tlp.func % 4].push_back(cycle);
    end
    if (trace_on)
      $display("TRACE %0d SOP %0d", cycle, id);
  endfunction

  function automatic void on_tx_beat();
    logic [127:0] header;
    int           index;
    int           valid;
    bit           last;
    stat_tx_beats++;
    if (!mon_in_tlp) begin
      if (tx_sop !== 1'b1) begin
        fail("tx beat without tx_sop outside a TLP");
        return;
      end
      on_tx_sop();
    end else if (tx_sop === 1'b1) begin
      fail($sformatf("tx_sop inside TLP %0d at beat %0d", mon_tlp.id, mon_beat));
      on_tx_sop();
    end
    if (mon_skip) begin
      if (tx_eop === 1'b1)
        mon_in_tlp = 1'b0;
      return;
    end
    header = header_of(mon_tlp);
    valid  = 4 + mon_tlp.bytes / 4;
    last   = (mon_beat == mon_tlp.exp_beats - 1);
    for (int i = 0; i < 16; i++) begin
      index = 16 * mon_beat + i;
      if (index < valid && tx_data[32*i +: 32] !== stream_dword(mon_tlp, header, index))
        fail($sformatf("TLP %0d beat %0d dword %0d is %h, expected %h", mon_tlp.id, mon_beat, i,
                       tx_data[32*i +: 32], stream_dword(mon_tlp, header, index)));
    end
    stat_func_beats[mon_tlp.func]++;
    stat_pf_beats[mon_tlp.func % 4]++;
    if (tx_eop !== last)
      fail($sformatf("TLP %0d beat %0d of %0d has tx_eop %b", mon_tlp.id, mon_beat, mon_tlp.exp_beats, tx_eop));
    if (tx_dwords !== 5'((last) ? mon_tlp.exp_last : 16))
      fail($sformatf("TLP %0d beat %0d has tx_dwords %0d, expected %0d", mon_tlp.id, mon_beat, tx_dwords,
                     (last) ? mon_tlp.exp_last : 16));
    mon_beat++;
    if (tx_eop === 1'b1 || last) begin
      if (trace_on)
        $display("TRACE %0d EOP %0d %0d %0d", cycle, mon_tlp.id, mon_beat, tx_dwords);
      mon_in_tlp = 1'b0;
      pool_cells -= cells_of(mon_tlp.bytes);
      db.delete(mon_tlp.id);
      total_sent++;
      fc_return(mon_tlp);
    end
  endfunction

  // ==========================================================================
  // Class room in a quiet pool
  // ==========================================================================

  int quiet_count  = 0;
  int quiet_checks = 0;

  function automatic logic [2:0] room_expected();
    int slots;
    int cells;
    int reserve_slots[3];
    int reserve_cells[3];
    logic [2:0] room;
    reserve_slots = '{0, 2, 1};
    reserve_cells = '{0, 128, 64};
    for (int c = 0; c < 3; c++) begin
      slots = db.size() + 1 + (ing_open ? 1 : 0);
      cells = pool_cells + max_cells_of(c) + (ing_open ? max_cells_of(ing_cls) : 0);
      room[c] = (POOL_SLOTS - slots >= reserve_slots[c]) && (POOL_CELLS - cells >= reserve_cells[c]);
    end
    return room;
  endfunction

  function automatic void check_quiet(logic ready_now, logic [2:0] room_now);
    if (ready_seen && !dma_valid && !tx_valid_prev && tx_ready && !dma_taken && !tx_taken &&
        !mon_in_tlp && !dma_held_no_room)
      quiet_count++;
    else
      quiet_count = 0;
    if (quiet_count < QUIET_CYCLES)
      return;
    if (quiet_count == QUIET_CYCLES)
      quiet_checks++;
    if (room_now !== room_expected())
      fail($sformatf("dma_class_room is %b with %0d TLPs and %0d cells queued%s, expected %b", room_now,
                     db.size(), pool_cells, ing_open ? " and one TLP in progress" : "", room_expected()));
    if (!ing_open && ready_now !== 1'b1)
      fail("dma_ready is low in an idle block");
  endfunction

  // ==========================================================================
  // Core cycle: outputs, drivers and checks
  // ==========================================================================

  always @(posedge core_clk) begin
    logic       ready_edge;
    logic [2:0] room_edge;
    logic       valid_edge;

    ready_edge = dma_ready;
    room_edge  = dma_class_room;
    valid_edge = tx_valid;
    if (!core_judge && core_reset_edges >= 3)
      core_judge = 1'b1;
    dma_taken = 1'b0;
    tx_taken  = 1'b0;

    if (core_judge && !core_rst_n && $realtime > core_rst_fall_time) begin
      if (ready_edge !== 1'b0)
        fail($sformatf("dma_ready is not low at edge %0d of a core reset", core_reset_edges + 1));
      if (valid_edge !== 1'b0)
        fail($sformatf("tx_valid is not low at edge %0d of a core reset", core_reset_edges + 1));
      if (room_edge !== 3'b000)
        fail($sformatf("dma_class_room is %b at edge %0d of a core reset", room_edge, core_reset_edges + 1));
    end

    if (core_judge && core_rst_n) begin
      if (!ready_seen) begin
        if (ready_edge === 1'b1) begin
          ready_seen       = 1'b1;
          for (int b = 0; b < 6; b++) begin
            if (mode_wait_init[b]) begin
              mode_wait_init[b]    = 1'b0;
              mode_change_cycle[b] = cycle;
            end
          end
        end else if (cycle - core_release_cycle > READY_AFTER_RESET && !ready_late_flagged) begin
          fail($sformatf("dma_ready still low %0d cycles after the core reset ended", cycle - core_release_cycle));
          ready_late_flagged = 1'b1;
        end
      end
      if (valid_edge === 1'b1 && !mon_in_tlp && db.size() == 0)
        fail("tx_valid is high with no TLP queued");
      if (tx_valid_prev && !tx_ready_prev) begin
        if (valid_edge !== 1'b1)
          fail("tx_valid fell before its beat was taken");
        else if (tx_sop !== tx_sop_prev || tx_eop !== tx_eop_prev || tx_dwords !== tx_dwords_prev)
          fail("tx_sop, tx_eop or tx_dwords changed while the beat waited for tx_ready");
        else begin
          for (int i = 0; i < 16; i++) begin
            if (i < tx_dwords_prev && tx_data[32*i +: 32] !== tx_data_prev[32*i +: 32])
              fail($sformatf("tx_data dword %0d changed while the beat waited for tx_ready", i));
          end
        end
      end
      if (dma_valid) begin
        stat_dma_offered++;
        if (ready_edge !== 1'b1)
          stat_dma_stalled++;
      end
      if (dma_held_no_room && ready_edge !== 1'b1)
        dma_no_room_low++;
      dma_taken = dma_valid && ready_edge === 1'b1;
      tx_taken  = valid_edge === 1'b1 && tx_ready;
      if (dma_taken)
        on_dma_beat();
      if (tx_taken)
        on_tx_beat();
      check_quiet(ready_edge, room_edge);
    end

    tx_valid_prev  = core_judge && core_rst_n && valid_edge === 1'b1;
    tx_ready_prev  = tx_ready;
    tx_data_prev   = tx_data;
    tx_sop_prev    = tx_sop;
    tx_eop_prev    = tx_eop;
    tx_dwords_prev = tx_dwords;
  end

  always @(negedge core_clk) begin
    logic ready_now;
    ready_now = dma_ready;
    drive_dma(dma_class_room);
    drive_tx_ready();
    drive_fc();
    gen_refill();

    // dma_ready must not follow an input of its own cycle
    #(core_period_ns * 0.2);
    if (core_judge && core_rst_n && dma_ready !== ready_now)
      fail("dma_ready changed after the inputs of its cycle changed");
  end

  // ==========================================================================
  // Traffic generators
  // ==========================================================================

  logic [63:0] list_mem[LIST_DEPTH];
  int          list_count = 0;
  int          list_index = 0;
  bit          list_wrap  = 1'b0;

  int          gen_mode       = GEN_NONE;
  int          gen_funcs[$];
  int          gen_cls        = CLASS_P;
  int          gen_cls_of[int];
  int          gen_bytes      = 48;
  int          gen_rot_next   = 0;
  int          gen_rot_step   = 1;
  int          gen_rot_count  = 256;
  int          gen_rot_base   = 0;
  int          gen_limit      = -1;
  int          gen_rand_cls_weights[3] = '{5, 2, 3};
  int          gen_rand_max_cells = 8;
  int          gen_rand_gap_pct = 0;

  function automatic tlp_t tlp_from_word(logic [63:0] word);
    tlp_t t;
    t = make_tlp(int'(word[7:0]), int'(word[9:8]), int'(word[22:10]), word[23], int'(word[31:24]));
    t.exp_beats   = int'(word[38:32]);
    t.exp_last    = int'(word[43:39]);
    t.exp_credits = int'(word[52:44]);
    t.no_room     = word[53];
    if (t.exp_beats != egress_beats_of(t.bytes) || t.exp_last != last_dwords_of(t.bytes) ||
        t.exp_credits != data_credits_of(t.bytes))
      fail($sformatf("case entry %h disagrees with the bench's sizes", word));
    return t;
  endfunction

  function automatic void load_list(string path);
    for (int i = 0; i < LIST_DEPTH; i++)
      list_mem[i] = '0;
    $readmemh(path, list_mem);
    list_count = int'(list_mem[0][31:0]);
    list_index = 0;
    if (list_count <= 0 || list_count >= LIST_DEPTH)
      fail($sformatf("case file %s holds no TLP list", path));
  endfunction

  function automatic int pick_backlog_func();
    int best;
    int best_count;
    int count;
    best = gen_funcs[0];
    best_count = 1 << 30;
    foreach (gen_funcs[i]) begin
      count = func_waiting[gen_funcs[i]] + func_pending[gen_funcs[i]];
      if (count < best_count) begin
        best = gen_funcs[i];
        best_count = count;
      end
    end
    return best;
  endfunction

  function automatic int random_bytes(int cls);
    int pick;
    if (cls == CLASS_NP)
      return (rnd_below(3) == 0) ? 4 * (1 + rnd_below(16)) : 0;
    pick = rnd_below(10);
    if (pick < 2)
      return 4 * rnd_below(13);
    if (pick < 4)
      return 4 * (13 + rnd_below(4));
    if (pick < 9)
      return 4 * (1 + rnd_below(16 * gen_rand_max_cells));
    if (gen_rand_max_cells >= 64 && rnd_below(4) == 0)
      return 4096;
    return 64 * (1 + rnd_below(gen_rand_max_cells));
  endfunction

  function automatic void gen_refill();
    int func;
    int cls;
    int pick;
    while (gen_mode != GEN_NONE && src_q.size() < 4 && gen_limit != 0) begin
      if (gen_limit > 0)
        gen_limit--;
      case (gen_mode)
        GEN_LIST: begin
          if (list_index >= list_count) begin
            if (!list_wrap) begin
              gen_mode = GEN_NONE;
              break;
            end
            list_index = 0;
          end
          src_push_tlp(tlp_from_word(list_mem[1 + list_index]));
          list_index++;
        end
        GEN_FUNCS: begin
          func  = pick_backlog_func();
          src_push(func, gen_cls_of.exists(func) ? gen_cls_of[func] : gen_cls, gen_bytes);
        end
        GEN_ROTATE: begin
          func = gen_rot_base + gen_rot_step * gen_rot_next;
          gen_rot_next = (gen_rot_next + 1) % gen_rot_count;
          src_push(func, gen_cls, gen_bytes);
        end
        GEN_RANDOM: begin
          pick = rnd_below(gen_rand_cls_weights[0] + gen_rand_cls_weights[1] + gen_rand_cls_weights[2]);
          cls  = (pick < gen_rand_cls_weights[0]) ? CLASS_P :
                 (pick < gen_rand_cls_weights[0] + gen_rand_cls_weights[1]) ? CLASS_NP : CLASS_CPL;
          func = gen_funcs[rnd_below(gen_funcs.size())];
          src_push(func, cls, random_bytes(cls), (cls == CLASS_CPL) ? 1'(rnd()) : 1'b0,
                   (rnd_below(100) < gen_rand_gap_pct) ? rnd_below(6) : 0);
        end
        default: gen_mode = GEN_NONE;
      endcase
    end
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void bench_core_reset();
    db.delete();
    for (int q = 0; q < 768; q++) begin
      q_enq[q] = 0;
      q_deq[q] = 0;
    end
    posted_arrival.delete();
    for (int f = 0; f < 256; f++)
      func_waiting[f] = 0;
    waiting_tlps = 0;
    pool_cells   = 0;
    ing_open     = 1'b0;
    src_busy     = 1'b0;
    src_gap      = -1;
    mon_in_tlp   = 1'b0;
    dma_held_no_room = 1'b0;
    ready_seen   = 1'b0;
    ready_late_flagged = 1'b0;
    quiet_count  = 0;
    credits_reset_model();
    config_defaults();
    cfgd_discard   = cfg_src_in_packet;
    cfgd_in_packet = 1'b0;
    cfgd_remaining = 0;
  endfunction

  function automatic void bench_cfg_reset();
    cfg_q.delete();
    cfg_src_in_packet = 1'b0;
    cfgd_in_packet    = 1'b0;
    cfgd_discard      = 1'b0;
    cfgd_remaining    = 0;
  endfunction

  real core_rst_fall_time = -1.0;
  real cfg_rst_fall_time  = -1.0;

  function automatic void release_core();
    core_rst_n         = 1'b1;
    core_release_cycle = cycle;
    fc_resume_cycle    = cycle;
    if (trace_on)
      $display("TRACE %0d RST core release", cycle);
  endfunction

  function automatic void release_cfg();
    cfg_rst_n = 1'b1;
    if (trace_on)
      $display("TRACE %0d RST cfg release", cycle);
  endfunction

  // Assert one or both resets now, hold them for length_ns, release the second
  // skew_ns after the first.
  task automatic pulse_resets(bit core, bit cfg, real length_ns, real skew_ns = 0.0, bit cfg_first = 1'b0);
    #(0.17);
    if (core) begin
      core_rst_n = 1'b0;
      core_rst_fall_time = $realtime;
      core_resets++;
      bench_core_reset();
      cfg_ready_seen   = 1'b0;
      cfg_late_flagged = 1'b0;
      if (trace_on)
        $display("TRACE %0d RST core assert", cycle);
    end
    if (cfg) begin
      cfg_rst_n = 1'b0;
      cfg_rst_fall_time = $realtime;
      cfg_resets++;
      bench_cfg_reset();
      cfg_ready_seen   = 1'b0;
      cfg_late_flagged = 1'b0;
      if (trace_on)
        $display("TRACE %0d RST cfg assert", cycle);
    end
    #(length_ns);
    if (core && cfg && cfg_first) begin
      release_cfg();
      #(skew_ns);
      release_core();
    end else if (core && cfg) begin
      release_core();
      #(skew_ns);
      release_cfg();
    end else if (core) begin
      release_core();
    end else begin
      release_cfg();
    end
  endtask

  function automatic real min_reset_ns();
    return 2.0 * cfg_period_ns;
  endfunction

  // ==========================================================================
  // Waiting helpers
  // ==========================================================================

  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_ready(int limit = 400);
    int waited;
    waited = 0;
    while (!ready_seen && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!ready_seen)
      fail("dma_ready never rose after the core reset");
  endtask

  task automatic wait_cfg_ready(int limit = 2000);
    int waited;
    waited = 0;
    while (!cfg_ready_seen && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!cfg_ready_seen)
      fail("cfg_pkt_ready never rose after the resets");
  endtask

  task automatic wait_cfg_sent(int limit = 4000);
    int waited;
    waited = 0;
    while ((cfg_q.size() > 0 || cfg_pkt_valid) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (cfg_q.size() > 0)
      fail("configuration words were not accepted");
  endtask

  // Wait until the source is empty and every TLP has left.
  task automatic drain(int limit = 20000, string what = "drain");
    int waited;
    waited = 0;
    while ((src_q.size() > 0 || src_busy || db.size() > 0) && waited < limit && errors < max_errors) begin
      @(posedge core_clk);
      waited++;
    end
    if (db.size() > 0 || src_q.size() > 0 || src_busy) begin
      foreach (db[id]) begin
        fail($sformatf("%s: TLP %0d (function %0d, class %0d, %0d bytes) never left after %0d cycles",
                       what, id, db[id].func, db[id].cls, db[id].bytes, waited));
        break;
      end
      if (db.size() == 0)
        fail($sformatf("%s: the source could not deliver its TLPs", what));
    end
    wait_cycles(4);
  endtask

  task automatic wait_idle(int cycles_idle = 24);
    int idle;
    idle = 0;
    while (idle < cycles_idle) begin
      @(posedge core_clk);
      if (db.size() == 0 && !src_busy && src_q.size() == 0 && !tx_valid_prev)
        idle++;
      else
        idle = 0;
    end
  endtask

  // ==========================================================================
  // Common settings
  // ==========================================================================

  task automatic credits_ample();
    fc_buf_h     = '{2000, 2000, 2000};
    fc_buf_d     = '{30000, 30000, 30000};
    fc_delay_min = 8;
    fc_delay_max = 16;
    fc_refresh   = 64;
    fc_class_on  = 3'b111;
    for (int c = 0; c < 3; c++)
      fc_dirty[c] = 1'b1;
  endtask

  // Every knob of the drivers and generators back to its initial value, for
  // the next run of a chain.
  task automatic bench_defaults();
    credits_ample();
    fc_resume_cycle      = 0;
    tx_ready_pct         = 100;
    tx_stop              = 1'b0;
    src_enable           = 1'b1;
    src_respect_room     = 1'b1;
    src_lookahead        = 1;
    src_mid_gap_pct      = 0;
    src_pause_beat       = -1;
    src_pause_cycles     = 0;
    gen_mode             = GEN_NONE;
    gen_funcs.delete();
    gen_cls_of.delete();
    gen_cls              = CLASS_P;
    gen_bytes            = 48;
    gen_rot_next         = 0;
    gen_rot_step         = 1;
    gen_rot_count        = 256;
    gen_rot_base         = 0;
    gen_limit            = -1;
    gen_rand_cls_weights = '{5, 2, 3};
    gen_rand_max_cells   = 8;
    gen_rand_gap_pct     = 0;
    list_wrap            = 1'b0;
    src_clear();

    // The next run starts with both resets, which must fall between the edges
    // of both clocks
    @(negedge core_clk);
    #(0.17);
  endtask

  // Apply both resets from the start and wait for both interfaces.
  task automatic start_up(real length_ns = 20.0);
    config_defaults();
    credits_reset_model();
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    #(length_ns);
    pulse_resets(1'b1, 1'b1, 2.0 * core_period_ns, 1.3);
    wait_ready();
    wait_cfg_ready();
    for (int c = 0; c < 3; c++)
      fc_dirty[c] = 1'b1;
  endtask
