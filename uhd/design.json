{
  "top": "rccb",
  "files": [
    "build/uhd/src/rtl/rccb_pkg.sv",
    "build/uhd/src/rtl/rccb.sv",
    "build/uhd/src/rtl/rccb_clear_delay.sv",
    "build/uhd/src/rtl/rccb_clock_gate.sv",
    "build/uhd/src/rtl/rccb_guide_stats.sv",
    "build/uhd/src/rtl/rccb_interp.sv",
    "build/uhd/src/rtl/rccb_knee_slope.sv",
    "build/uhd/src/rtl/rccb_line_timer.sv",
    "build/uhd/src/rtl/rccb_lowres.sv",
    "build/uhd/src/rtl/rccb_matrix.sv",
    "build/uhd/src/rtl/rccb_recip.sv",
    "build/uhd/src/rtl/rccb_recombine.sv",
    "build/uhd/src/rtl/rccb_regs.sv",
    "build/uhd/src/rtl/rccb_reset_sync.sv",
    "build/uhd/src/rtl/rccb_settings_xfer.sv",
    "build/uhd/src/rtl/rccb_smooth_loop.sv",
    "build/uhd/src/rtl/rccb_smoother.sv",
    "build/uhd/src/rtl/rccb_sram.sv",
    "build/uhd/src/rtl/rccb_sync.sv",
    "build/uhd/src/rtl/rccb_upsample.sv",
    "build/uhd/src/rtl/rccb_weight_div.sv",
    "build/uhd/src/rtl/rccb_window.sv"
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
      "build/uhd/src/tb/rccb_model_pkg.sv",
      "build/uhd/src/tb/rccb_pattern_pkg.sv",
      "build/uhd/src/tb/rccb_expected_frame_pkg.sv",
      "build/uhd/src/tb/rccb_ahb_master.sv",
      "build/uhd/src/tb/rccb_tb.sv"
    ],
    "inc": [
      "build/uhd/src/tb"
    ],
    "data": [
      "build/uhd/src/tests/cases/model_check.hex"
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
    ],
    "defines": {
      "MODEL_CHECK_FILE": "\"build/uhd/src/tests/cases/model_check.hex\""
    }
  },
  "spec": "doc/spec.rst",
  "model": "build/uhd/src/tb/rccb_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config_uhd.mk",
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
