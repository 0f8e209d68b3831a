kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_shift"
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"
