{
  "top": "scr",
  "files": [
    "rtl/scr_pkg.sv",
    "rtl/scr_sync.sv",
    "rtl/scr_reset_sync.sv",
    "rtl/scr_reset_seen.sv",
    "rtl/scr_clock_gate.sv",
    "rtl/scr_hist_ram.sv",
    "rtl/scr_input.sv",
    "rtl/scr_capture.sv",
    "rtl/scr_product_sum.sv",
    "rtl/scr_corr.sv",
    "rtl/scr_log2.sv",
    "rtl/scr_loop.sv",
    "rtl/scr_table.sv",
    "rtl/scr_lane.sv",
    "rtl/scr_ring.sv",
    "rtl/scr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scr_tb",
    "files": [
      "tb/scr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+case=tests/cases/workload.vec +min_window=8192",
      "+case=tests/cases/common_slope.vec",
      "+case=tests/cases/gain_ratio.vec",
      "+case=tests/cases/muted.vec",
      "+case=tests/cases/first_blocks.vec",
      "+case=tests/cases/frame_errors.vec",
      "+case=tests/cases/bypass_freeze.vec",
      "+case=tests/cases/gaps.vec",
      "+case=tests/cases/small_steps.vec",
      "+case=tests/cases/core_reset.vec +ring_phase_ns=38.3",
      "+case=tests/cases/ring_reset.vec +ring_phase_ns=1.9",
      "+case=tests/cases/both_resets.vec +ring_phase_ns=26.1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/scr_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/scr_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
