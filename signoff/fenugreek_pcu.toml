include = "signoff/fenugreek_pcu.limits.toml"
design = "design.json"
patience = 4

# stage = "3_place" judges a placed database while the layout is unfinished
[vars]
stage = "6_final"

[files]
synth = "build/fenugreek_pcu/1_synth.v"
odb = "build/fenugreek_pcu/$stage.odb"
gds = "build/fenugreek_pcu/6_final.gds"

[[macro]]
name = "pcu_chan"
lef = "build/pcu_chan/pcu_chan.lef"
gds = "build/pcu_chan/6_final.gds"
lib = { slow = "build/pcu_chan/pcu_chan_slow.lib", typical = "build/pcu_chan/pcu_chan_typ.lib", fast = "build/pcu_chan/pcu_chan_fast.lib" }
report = "build/signoff/pcu_chan/report.json"

# the chip's five taps per rail on the long centreline: the centre strap pair
# of each partition and the pair nearest the block's centre
[power]
sources.VDD = [["TopMetal1", 646.08, 619.92], ["TopMetal1", 1878.72, 619.92], ["TopMetal1", 3060.00, 619.92], ["TopMetal1", 4292.64, 619.92], ["TopMetal1", 5525.28, 619.92]]
sources.VSS = [["TopMetal1", 620.40, 619.92], ["TopMetal1", 1853.04, 619.92], ["TopMetal1", 3085.68, 619.92], ["TopMetal1", 4318.32, 619.92], ["TopMetal1", 5550.96, 619.92]]

[[mode]]
name = "func"
sdc = ["constraints/fenugreek_pcu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fenugreek_pcu.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fenugreek_pcu.capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "*/SCE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis; functional mode holds the scan enable and test mode low, and the scan enable pins follow the top's scan enable register, which holds the port's low value"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous resets of the pixel and ring domains, each released through its own two-flop synchronizer"

# functional ports keep their budgets on the shift clocks in shift mode
[[timing.port]]
name = "pix*"
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "patch_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 20.0]

# the chains' last flops in functional mode, at the partitions' own scan_out budget
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.5]

[[crossing]]
scheme = "other"
from = ["rst_pix_n", "rst_ring_n"]
modes = ["shift", "capture"]
reason = "in the test modes test_mode holds every reset inactive at its point of use, and no synchronizer is on a chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.config_request", "u_config_cdc.config_acknowledge", "u_config_cdc.status_request", "u_config_cdc.status_acknowledge"]
reason = "four-phase request and acknowledge of the configuration and status transfers, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.config_held"]
to = ["u_config_cdc.pixel_config"]
reason = "the held configuration word is loaded only while request and acknowledge are both low and is sampled by the pixel side only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.status_held"]
to = ["u_config_cdc.ring_status"]
reason = "the held status word is loaded only while request and acknowledge are both low and is sampled by the ring side only after the synchronized request rises"
