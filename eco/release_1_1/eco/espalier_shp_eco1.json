{
  "top": "espalier_shp",
  "files": [
    "build/eco1/src/rtl/sync_bit.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/sram_512x64.sv",
    "build/eco1/src/rtl/regfile.sv",
    "build/eco1/src/rtl/cfg_bridge.sv",
    "build/eco1/src/rtl/stream_in.sv",
    "build/eco1/src/rtl/linebuf.sv",
    "build/eco1/src/rtl/sobel.sv",
    "build/eco1/src/rtl/window.sv",
    "build/eco1/src/rtl/tracer.sv",
    "build/eco1/src/rtl/remap.sv",
    "build/eco1/src/rtl/recon.sv",
    "build/eco1/src/rtl/stream_out.sv",
    "build/eco1/src/rtl/espalier_shp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.47,
      "target_ns": 8.47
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
      "build/eco1/src/tb/espalier_shp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "build/eco1/src/model/espalier_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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
