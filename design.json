{
  "top": "tonsberg_sch",
  "files": [
    "rtl/tonsberg_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/ram_64x64.sv",
    "rtl/lc_dispatch.sv",
    "rtl/lc_group_links.sv",
    "rtl/lc_line_bound.sv",
    "rtl/lc_max.sv",
    "rtl/lc_use_table.sv",
    "rtl/ba_accept.sv",
    "rtl/ba_ahead_claims.sv",
    "rtl/ba_allocator.sv",
    "rtl/ba_line_state.sv",
    "rtl/ba_pc_hash_table.sv",
    "rtl/ba_predictor.sv",
    "rtl/ba_replay_queue.sv",
    "rtl/ba_search.sv",
    "rtl/ba_state_window.sv",
    "rtl/ba_window.sv",
    "rtl/sr_rows.sv",
    "rtl/iw_scoreboard.sv",
    "rtl/iw_window.sv",
    "rtl/rr_arbiter.sv",
    "rtl/rr_lane.sv",
    "rtl/rr_read.sv",
    "rtl/rr_update.sv",
    "rtl/rr_writeback.sv",
    "rtl/cr_ring.sv",
    "rtl/tonsberg_sch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tonsberg_sch_tb",
    "files": [
      "tb/macros/fakeregfile_64x64.sv",
      "tb/tonsberg_sch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=flush",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_config",
      "+test=hold_drain",
      "+test=producer_distance",
      "+test=same_base",
      "+test=preread",
      "+test=deadlock",
      "+test=lane_pack"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tonsberg_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_uops_per_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Data-Flow Prescheduling for Large Instruction Windows in Out-of-Order Processors"
    ]
  }
}