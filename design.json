{
  "top": "mlsd",
  "files": [
    "rtl/mlsd_pkg.sv",
    "rtl/acs_array.sv",
    "rtl/acs_lane.sv",
    "rtl/axis_out.sv",
    "rtl/best_state.sv",
    "rtl/bmu_corr.sv",
    "rtl/cfg_sync.sv",
    "rtl/chan_est.sv",
    "rtl/clock_gate.sv",
    "rtl/combiner.sv",
    "rtl/fe_port.sv",
    "rtl/frame_ctl.sv",
    "rtl/mbist_compare.sv",
    "rtl/mbist_ctl.sv",
    "rtl/mlsd.sv",
    "rtl/pm_regfile.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/traceback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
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
  "model": "model/mlsd_model.py",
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
