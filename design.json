{
  "top": "nzara_dil",
  "files": [
    "rtl/nzara_pkg.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_delay.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/revision_tie.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/event_counter.sv",
    "rtl/clock_reset.sv",
    "rtl/deinterleaver.sv",
    "rtl/geometry_unit.sv",
    "rtl/spot_lane.sv",
    "rtl/rotation_fixup.sv",
    "rtl/lane_serializer.sv",
    "rtl/bank_queue.sv",
    "rtl/bank_crossbar.sv",
    "rtl/merge_engine.sv",
    "rtl/line_readout.sv",
    "rtl/axi_regs.sv",
    "rtl/nzara_dil.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "half_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "quarter_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nzara_dil_tb",
    "files": [
      "tb/nzara_tb_pkg.sv",
      "tb/nzara_dil_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=scan +seed=2",
      "+test=scan_slow +seed=3",
      "+test=held_close,close_edges +seed=4",
      "+test=core_reset,core_reset_stale +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=half_reset +seed=6",
      "+test=quarter_reset +seed=7",
      "+test=resets +seed=8",
      "+test=collisions +seed=9",
      "+test=limits +seed=10",
      "+test=delay_abort,jitter_drop,fixup_half_edge,overload +seed=11",
      "+test=test_mode +seed=12"
    ],
    "defines": [
      "NZARA_SPOTS=16"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/queue_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_quarter",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "NZARA_SPOTS=16"
  ]
}
