{
  "top": "rbd_top",
  "files": [
    "rtl/rbd_pkg.sv",
    "rtl/rbd_balancer.sv",
    "rtl/rbd_bank.sv",
    "rtl/rbd_bin_hash.sv",
    "rtl/rbd_bin_store.sv",
    "rtl/rbd_bin_table.sv",
    "rtl/rbd_clock_gate.sv",
    "rtl/rbd_clock_mux.sv",
    "rtl/rbd_dispatch.sv",
    "rtl/rbd_event_sync.sv",
    "rtl/rbd_intake.sv",
    "rtl/rbd_mbist.sv",
    "rtl/rbd_quantize.sv",
    "rtl/rbd_reentry_key.sv",
    "rtl/rbd_reset_sync.sv",
    "rtl/rbd_ring_node.sv",
    "rtl/rbd_skid.sv",
    "rtl/rbd_slice.sv",
    "rtl/rbd_slice_regs.sv",
    "rtl/rbd_spill.sv",
    "rtl/rbd_spine.sv",
    "rtl/rbd_spine_regs.sv",
    "rtl/rbd_sram_64x256.sv",
    "rtl/rbd_sync.sv",
    "rtl/rbd_top.sv",
    "rtl/rbd_xbar.sv",
    "rtl/rbd_xbar_rx.sv",
    "rtl/rbd_xbar_skid.sv",
    "rtl/rbd_xbar_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rbd_tb",
    "files": [
      "tb/rbd_cluster.sv",
      "tb/rbd_l2_model.sv",
      "tb/rbd_ring_driver.sv",
      "tb/rbd_scoreboard.sv",
      "tb/rbd_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=spill_errors",
      "+test=swap",
      "+test=hot_bin",
      "+test=ring",
      "+test=bist",
      "+test=resets",
      "+test=spill_after_error",
      "+test=arrival_share",
      "+test=spill_reset",
      "+test=bist_restart"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rbd_ref.py",
  "macros": [
    "rbd_slice",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rbd_top/config.mk",
    "sdc": [
      "flow/rbd_top/rbd_top.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of a New AB\u00b2 Multiplier over GF(2^m) using Cellular Automata"
    ]
  }
}
