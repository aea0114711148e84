{
  "top": "espalier_shp",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/regfile.sv",
    "rtl/cfg_bridge.sv",
    "rtl/stream_in.sv",
    "rtl/linebuf.sv",
    "rtl/sobel.sv",
    "rtl/window.sv",
    "rtl/tracer.sv",
    "rtl/remap.sv",
    "rtl/recon.sv",
    "rtl/stream_out.sv",
    "rtl/espalier_shp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.734,
      "target_ns": 6.734
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "espalier_shp_tb",
    "files": [
      "tb/espalier_shp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=tests/cases",
      "+test=stalls +seed=1 +cases=tests/cases",
      "+test=stalls +seed=2 +cases=tests/cases",
      "+test=sectors +cases=tests/cases",
      "+test=commits_eco1 +cases=tests/cases",
      "+test=flush +cases=tests/cases",
      "+test=errors +cases=tests/cases",
      "+test=reset,reset_pulses +cases=tests/cases",
      "+test=apb_reset +cases=tests/cases",
      "+test=random +seed=1 +cases=tests/cases",
      "+test=bypass_switch +cases=tests/cases",
      "+test=bypass_reset +cases=tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/espalier_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func_1080p120.sdc"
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
