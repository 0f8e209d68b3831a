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
    "top": "fenugreek_pcu_tb",
    "files": [
      "rtl/pcu_sram_2p256x32.sv",
      "rtl/pcu_sram_2p512x32.sv",
      "rtl/pcu_clock_mux.sv",
      "rtl/pcu_sync2.sv",
      "rtl/pcu_reset_sync.sv",
      "rtl/pcu_clock_ctrl.sv",
      "rtl/pcu_reset_ctrl.sv",
      "rtl/pcu_ring_node.sv",
      "rtl/pcu_config_cdc.sv",
      "rtl/pcu_capture_ctrl.sv",
      "rtl/pcu_bus_pipe.sv",
      "rtl/pcu_merge.sv",
      "rtl/pcu_pending.sv",
      "rtl/pcu_cut.sv",
      "rtl/pcu_patch_fifo.sv",
      "rtl/fenugreek_pcu.sv",
      "tb/fenugreek_pcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=offsets_max",
      "+test=offsets_mixed",
      "+test=merge_shapes",
      "+test=raw_break",
      "+test=restart_stale",
      "+test=framing",
      "+test=config_traffic",
      "+test=resets",
      "+test=link_backpressure",
      "+test=overflow",
      "+test=valid_gaps"
    ],
    "instance": "dut.u_chan0"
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
