{
  "top": "ftnr",
  "files": [
    "rtl/ftnr_clock_gate.sv",
    "rtl/ftnr_sync.sv",
    "rtl/ftnr_reset_sync.sv",
    "rtl/ftnr_sram_256x64.sv",
    "rtl/ftnr_sram_256x32.sv",
    "rtl/ftnr_input.sv",
    "rtl/ftnr_prefilter.sv",
    "rtl/ftnr_product.sv",
    "rtl/ftnr_window_ctrl.sv",
    "rtl/ftnr_branch_metric.sv",
    "rtl/ftnr_survivor_select.sv",
    "rtl/ftnr_forward.sv",
    "rtl/ftnr_backward.sv",
    "rtl/ftnr_combiner.sv",
    "rtl/ftnr_reorder.sv",
    "rtl/ftnr_config_load.sv",
    "rtl/ftnr_revision.sv",
    "rtl/ftnr_ahb_regs.sv",
    "rtl/ftnr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ftnr_tb",
    "files": [
      "tb/ftnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps,snapshot_clear_reset",
      "+test=short_frames",
      "+test=core_reset,core_reset_apply",
      "+test=fabric_reset,fabric_reset_apply",
      "+test=both_resets,both_resets_apply",
      "+test=apply_idle,snapshot_clear_events",
      "+test=ahb,fabric_reset_snapshot",
      "+test=dirty_reset,both_resets_snapshot",
      "+test=handshake_resets,core_reset_snapshot",
      "+test=boundary",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ftnr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ftnr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_msps",
    "claimed": 400
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
