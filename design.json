{
  "top": "txarb",
  "files": [
    "rtl/txarb_pkg.sv",
    "rtl/txarb_sync.sv",
    "rtl/txarb_reset_sync.sv",
    "rtl/txarb_clock_gate.sv",
    "rtl/txarb_sram_sp.sv",
    "rtl/txarb_rf_1r1w.sv",
    "rtl/txarb_free_list.sv",
    "rtl/txarb_ingress.sv",
    "rtl/txarb_queue.sv",
    "rtl/txarb_drr.sv",
    "rtl/txarb_window.sv",
    "rtl/txarb_credit.sv",
    "rtl/txarb_pick.sv",
    "rtl/txarb_egress.sv",
    "rtl/txarb_cfg.sv",
    "rtl/txarb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "cfg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "txarb_tb",
    "files": ["tb/txarb_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency+light_shares",
      "+test=streams",
      "+test=ordering+stale_p_last+aged_posted",
      "+test=blocked_rejoin+quantum_apply+read_behind_writes+completion_behind_writes+completion_behind_reads+turn_backpressure+pick_rate+read_alone_writes+class_pair_rate",
      "+test=credits+deficit_wait+deficit_fill+spent_grant",
      "+test=config+turns+short_turns+short_turns_beside+posted_beside+turn_order+posted_beside_wide+refill_order",
      "+test=pool+older_reads+read_before_posted+posted_withheld",
      "+test=sched+fronts+reuse+posted_read_rate",
      "+test=reset_core+reset_cfg+posted_turns+weight_drop+room_ready+core_reset_word",
      "+test=random+deep_queue_rate+stream_bank_rate+bank_run_rate",
      "+test=random +seed=7 +cfg_period_ns=4.4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/txarb_ref.py",
  "macros": ["fakeram_256x128", "fakeram7_256x34", "fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/txarb.sdc"]},
  "goal": {"figure": "tx_beats_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
