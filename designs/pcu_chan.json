{
  "top": "pcu_chan",
  "files": [
    "rtl/pcu_sram_1p512x64.sv",
    "rtl/pcu_pixel_in.sv",
    "rtl/pcu_linebuf.sv",
    "rtl/pcu_align.sv",
    "rtl/pcu_highpass.sv",
    "rtl/pcu_patch_port.sv",
    "rtl/pcu_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pcu_chan_tb",
    "files": [
      "tb/pcu_chan_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=11",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=thresholds +seed=3",
      "+test=offsets +seed=4",
      "+test=gaps +seed=5",
      "+test=restarts +seed=6",
      "+test=resets +seed=7",
      "+test=test_mode +seed=8",
      "+test=rows +seed=9",
      "+test=scan_hold +seed=10",
      "+test=starts +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pcu_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/pcu_chan.func.sdc"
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
