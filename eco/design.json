{
  "top": "efov",
  "files": [
    "build/eco/src/rtl/efov_pkg.sv",
    "build/eco/src/rtl/efov.sv",
    "build/eco/src/rtl/efov_best_match.sv",
    "build/eco/src/rtl/efov_clock_gate.sv",
    "build/eco/src/rtl/efov_cordic.sv",
    "build/eco/src/rtl/efov_correlation.sv",
    "build/eco/src/rtl/efov_decay_table.sv",
    "build/eco/src/rtl/efov_frame_bank.sv",
    "build/eco/src/rtl/efov_frame_store.sv",
    "build/eco/src/rtl/efov_frame_writer.sv",
    "build/eco/src/rtl/efov_isqrt_stage.sv",
    "build/eco/src/rtl/efov_lane_array.sv",
    "build/eco/src/rtl/efov_mosaic_ctrl.sv",
    "build/eco/src/rtl/efov_normalizer.sv",
    "build/eco/src/rtl/efov_pose.sv",
    "build/eco/src/rtl/efov_quotient_stage.sv",
    "build/eco/src/rtl/efov_reg_bridge.sv",
    "build/eco/src/rtl/efov_regs.sv",
    "build/eco/src/rtl/efov_reset_sync.sv",
    "build/eco/src/rtl/efov_revision_bit.sv",
    "build/eco/src/rtl/efov_sad_lane.sv",
    "build/eco/src/rtl/efov_search_ctrl.sv",
    "build/eco/src/rtl/efov_search_engine.sv",
    "build/eco/src/rtl/efov_search_xfer.sv",
    "build/eco/src/rtl/efov_seq_divider.sv",
    "build/eco/src/rtl/efov_sequencer.sv",
    "build/eco/src/rtl/efov_skid.sv",
    "build/eco/src/rtl/efov_sync2.sv",
    "build/eco/src/rtl/efov_tile_port.sv",
    "build/eco/src/rtl/efov_tile_ram.sv",
    "build/eco/src/rtl/efov_tile_scan.sv",
    "build/eco/src/rtl/efov_warp.sv"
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
      "build/eco/src/tb/efov_tb_reg_master.sv",
      "build/eco/src/tb/efov_tb_frame_source.sv",
      "build/eco/src/tb/efov_tb_tile_adapter.sv",
      "build/eco/src/tb/efov_tb.sv"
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
  "model": "build/eco/src/model/efov_model.py",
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
