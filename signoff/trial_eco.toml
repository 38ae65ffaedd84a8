include = "signoff/qam_analyzer.limits.toml"
name = "qam_analyzer"
design = "design.json"
patience = 4

# the trial of a metal-only ECO on the signed-off database (make trial-eco), judged by frozen alone
related_clocks = [["clk_core", "clk_axi"]]

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/trial/13_trial.odb"
gds = "$flow/trial/13_trial.gds"

# a metal-only change keeps every base layer, the supply grid's top metal and the clock tree
[frozen]
start = "$flow/12_eco.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
reason = "a metal-only revision reuses every base-layer mask and the supply grid's top metal of the release"

[[mode]]
name = "func"
sdc = ["constraints/qam_analyzer.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qam_analyzer.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
