include = "signoff/qam_analyzer.limits.toml"
design = "design.json"
patience = 4

# clk_axi is clk_core divided by two in the chip's clock generator
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/10_eco.odb"
gds = "build/flow/10_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/qam_analyzer.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qam_analyzer.sdc"]

# the eight chains are stitched by location after placement; the RTL leaves scan_in unread and scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_en selects their flops' scan inputs"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# every data port while shifting takes a quarter of the 40 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan ports in functional mode take a quarter of the core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.1275]
output_ns = [0.0, 2.1275]
