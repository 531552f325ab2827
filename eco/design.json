{
  "top": "mlsd",
  "files": [
    "build/eco/src/rtl/mlsd_pkg.sv",
    "build/eco/src/rtl/acs_array.sv",
    "build/eco/src/rtl/acs_lane.sv",
    "build/eco/src/rtl/axis_out.sv",
    "build/eco/src/rtl/best_state.sv",
    "build/eco/src/rtl/bmu_corr.sv",
    "build/eco/src/rtl/cfg_sync.sv",
    "build/eco/src/rtl/chan_est.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/combiner.sv",
    "build/eco/src/rtl/fe_port.sv",
    "build/eco/src/rtl/frame_ctl.sv",
    "build/eco/src/rtl/mlsd.sv",
    "build/eco/src/rtl/pm_regfile.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/ring_node.sv",
    "build/eco/src/rtl/sram_256x48.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/sram_64x64.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/traceback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.246,
      "target_ns": 7.246
    },
    {
      "port": "ring_clk",
      "period_ns": 28.571,
      "target_ns": 28.571
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "mlsd_tb",
    "files": [
      "tb/mlsd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+case=workload",
      "+case=nominal_static",
      "+case=nominal_turning",
      "+case=settings_every_frame",
      "+case=tready_random",
      "+case=backpressure",
      "+case=frame_errors",
      "+case=core_reset",
      "+case=ring_reset",
      "+case=interferer"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/mlsd_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
