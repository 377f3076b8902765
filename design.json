{
  "top": "efov",
  "files": [
    "rtl/efov_pkg.sv",
    "rtl/efov.sv",
    "rtl/efov_best_match.sv",
    "rtl/efov_clock_gate.sv",
    "rtl/efov_cordic.sv",
    "rtl/efov_correlation.sv",
    "rtl/efov_decay_table.sv",
    "rtl/efov_frame_bank.sv",
    "rtl/efov_frame_store.sv",
    "rtl/efov_frame_writer.sv",
    "rtl/efov_isqrt_stage.sv",
    "rtl/efov_lane_array.sv",
    "rtl/efov_mosaic_ctrl.sv",
    "rtl/efov_normalizer.sv",
    "rtl/efov_pose.sv",
    "rtl/efov_quotient_stage.sv",
    "rtl/efov_reg_bridge.sv",
    "rtl/efov_regs.sv",
    "rtl/efov_reset_sync.sv",
    "rtl/efov_revision_bit.sv",
    "rtl/efov_sad_lane.sv",
    "rtl/efov_search_ctrl.sv",
    "rtl/efov_search_engine.sv",
    "rtl/efov_search_xfer.sv",
    "rtl/efov_seq_divider.sv",
    "rtl/efov_sequencer.sv",
    "rtl/efov_skid.sv",
    "rtl/efov_sync2.sv",
    "rtl/efov_tile_port.sv",
    "rtl/efov_tile_ram.sv",
    "rtl/efov_tile_scan.sv",
    "rtl/efov_warp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.727,
      "target_ns": 0.727
    },
    {
      "port": "rclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "efov_tb",
    "files": [
      "tb/efov_tb_reg_master.sv",
      "tb/efov_tb_frame_source.sv",
      "tb/efov_tb_tile_adapter.sv",
      "tb/efov_tb.sv"
    ],
    "inc": [],
    "defines": {
      "EFOV_LANES": "16"
    },
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=malformed",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2 +case=bounds",
      "+test=regs",
      "+test=flat",
      "+test=bounds",
      "+test=ties",
      "+test=reset_compute",
      "+test=reset_register",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/efov_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/efov_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mosaic_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
