{
  "top": "ffe",
  "files": [
    "rtl/ffe_sync.v",
    "rtl/ffe_rst_sync.v",
    "rtl/ffe_cg.v",
    "rtl/ffe_mem_sp256x16.v",
    "rtl/ffe_mem_2p256x16.v",
    "rtl/ffe_mem_sp64x64.v",
    "rtl/ffe_in.v",
    "rtl/ffe_fir.v",
    "rtl/ffe_cap.v",
    "rtl/ffe_lms_lane.v",
    "rtl/ffe_lms.v",
    "rtl/ffe_store_loader.v",
    "rtl/ffe_store.v",
    "rtl/ffe_prune.v",
    "rtl/ffe_margin.v",
    "rtl/ffe_regs_front.v",
    "rtl/ffe_regs_file.v",
    "rtl/ffe_regs.v",
    "rtl/ffe.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "mclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ffe_tb",
    "files": [
      "tb/ffe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lms",
      "+test=prune",
      "+test=timeout",
      "+test=cursor",
      "+test=pairing",
      "+test=histogram",
      "+test=startup",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=resets +seed=2",
      "+test=regs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ffe_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ffe_func.sdc",
      "constraints/ffe_shift.sdc",
      "constraints/ffe_capture.sdc"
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