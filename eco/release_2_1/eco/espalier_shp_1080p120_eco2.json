{
  "top": "espalier_shp",
  "files": [
    "build/eco2/src/rtl/sync_bit.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/sram_512x64.sv",
    "build/eco2/src/rtl/regfile.sv",
    "build/eco2/src/rtl/cfg_bridge.sv",
    "build/eco2/src/rtl/stream_in.sv",
    "build/eco2/src/rtl/linebuf.sv",
    "build/eco2/src/rtl/sobel.sv",
    "build/eco2/src/rtl/window.sv",
    "build/eco2/src/rtl/tracer.sv",
    "build/eco2/src/rtl/remap.sv",
    "build/eco2/src/rtl/recon.sv",
    "build/eco2/src/rtl/stream_out.sv",
    "build/eco2/src/rtl/espalier_shp.sv"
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
      "build/eco2/src/tb/espalier_shp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=sectors",
      "+test=commits_eco1",
      "+test=flush",
      "+test=errors",
      "+test=reset",
      "+test=apb_reset",
      "+test=random +seed=1",
      "+test=bypass_switch",
      "+test=bypass_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/espalier_model.py",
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
