kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_test"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_shift*"
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "pix*"
modes = ["func", "capture"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "patch_*"
modes = ["func", "capture"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "ring_*"
modes = ["func", "capture"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_patch_cycles"
min = 33
max = 33

# outline: a 5:1 die at 53% starting utilization of the frozen RTL's
# synthesized area (3,899,389 um2 of cells and SRAMs over a 7.36 mm2 core)
[[goal]]
figure = "die_area_um2"
min = 7560000
max = 7720000

[[goal]]
figure = "die_width_um"
min = 6150
max = 6212

[[goal]]
figure = "die_height_um"
min = 1230
max = 1242
