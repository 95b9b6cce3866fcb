include = ["signoff/rebinner3_eco1.limits.toml", "signoff/power_sources_rebinner3.toml"]
design = "design_rebinner3_eco1.json"

[files]
synth = "build/rebinner3_eco1/synth/rebinner3.v"
def = "build/rebinner3_eco1/rebinner3/routed.def"
gds = "build/rebinner3_eco1/flow/results/ihp-sg13g2/rebinner3/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched by location after global placement"

# metal-only change on the routed layout of release 1.4, rebuilt from its own scripts
[frozen]
start = "build/rebinner3/flow/results/ihp-sg13g2/rebinner3/base/final.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
# The touched nets' old and new wiring run on Metal1 to Metal5 and Via1 to Via4, so only the grid's
# top layers can be held.
layers = ["TopVia1", "TopMetal1"]
reason = "ECO 1 reconnects spare cells in metal and vias only, so every cell, fill included, stays where release 1.4 placed it"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The extra rules are left out, as at a release of a block over 10,000 cells.
[decks]
extra_rules = false

# ECO 1's own views, held to the ones that make eco1-views builds from its layout
[[rebuilt]]
committed = "views/rebinner3_eco1.lef"
built = "build/rebinner3_eco1/views/rebinner3_eco1.lef"

[[rebuilt]]
committed = "views/rebinner3_eco1_*.lib"
built = "build/rebinner3_eco1/views/rebinner3_eco1_*.lib"

[[rebuilt]]
committed = "views/rebinner3_eco1_*.sdc"
built = "build/rebinner3_eco1/views/rebinner3_eco1_*.sdc"

[[rebuilt]]
committed = "views/rebinner3_eco1_spares.txt"
built = "build/rebinner3_eco1/views/rebinner3_eco1_spares.txt"
