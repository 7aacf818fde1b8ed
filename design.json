{
  "top": "rccb",
  "files": [
    "rtl/rccb_pkg.sv",
    "rtl/rccb.sv",
    "rtl/rccb_clear_delay.sv",
    "rtl/rccb_clock_gate.sv",
    "rtl/rccb_guide_stats.sv",
    "rtl/rccb_interp.sv",
    "rtl/rccb_knee_slope.sv",
    "rtl/rccb_line_timer.sv",
    "rtl/rccb_lowres.sv",
    "rtl/rccb_matrix.sv",
    "rtl/rccb_recip.sv",
    "rtl/rccb_recombine.sv",
    "rtl/rccb_regs.sv",
    "rtl/rccb_reset_sync.sv",
    "rtl/rccb_settings_xfer.sv",
    "rtl/rccb_smooth_loop.sv",
    "rtl/rccb_smoother.sv",
    "rtl/rccb_sram.sv",
    "rtl/rccb_sync.sv",
    "rtl/rccb_upsample.sv",
    "rtl/rccb_weight_div.sv",
    "rtl/rccb_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rccb_tb",
    "files": [
      "tb/rccb_model_pkg.sv",
      "tb/rccb_pattern_pkg.sv",
      "tb/rccb_expected_frame_pkg.sv",
      "tb/rccb_ahb_master.sv",
      "tb/rccb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/model_check.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=pixreset",
      "+test=hreset",
      "+test=sofrace",
      "+test=knee",
      "+test=widths",
      "+test=markers",
      "+test=regs",
      "+test=lateack",
      "+test=model"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rccb_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rccb_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
