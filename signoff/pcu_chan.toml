include = "signoff/pcu_chan.limits.toml"
design = "designs/pcu_chan.json"

# stage = "3_place" judges a placed database while the layout is unfinished
[vars]
stage = "6_final"

[files]
synth = "build/pcu_chan/1_synth.v"
odb = "build/pcu_chan/$stage.odb"
gds = "build/pcu_chan/6_final.gds"

# the top's memories, simulated where the partition is tested
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# fed only at the chip's tap, on the TopMetal1 strap pair at the partition's
# centre where the block's long centreline crosses it (the partition sits
# 139.86 um above the top's origin, and the centreline is 619.92 um above it)
[power]
sources.VDD = [["TopMetal1", 625.92, 480.06]]
sources.VSS = [["TopMetal1", 600.24, 480.06]]

[[mode]]
name = "func"
sdc = ["constraints/pcu_chan.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcu_chan.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pcu_chan.capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis; functional mode holds the scan enable and test mode low"

# partition port budgets (derived in the constraints)
[[timing.port]]
name = "pix_*"
input_ns = [0.0, 3.9]

[[timing.port]]
name = "rst_n"
input_ns = [0.1, 2.0]

[[timing.port]]
name = "cfg_*"
input_ns = [0.1, 2.0]

[[timing.port]]
name = "cut_*"
input_ns = [0.1, 2.0]

[[timing.port]]
name = "flag_*"
output_ns = [0.0, 2.5]

[[timing.port]]
name = "row_*"
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.1, 45.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [0.0, 23.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 23.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

[[extra_bench]]
top = "fenugreek_pcu_tb"
files = [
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
  "tb/fenugreek_pcu_tb.sv",
]
plusargs = [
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
  "+test=valid_gaps",
]
