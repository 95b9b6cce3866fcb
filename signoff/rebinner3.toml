include = ["signoff/rebinner3.limits.toml", "signoff/power_sources_rebinner3.toml"]
design = "design_rebinner3.json"

[files]
synth = "build/rebinner3/synth/rebinner3.v"
def = "build/rebinner3/flow/results/ihp-sg13g2/rebinner3/base/final.def"
gds = "build/rebinner3/flow/results/ihp-sg13g2/rebinner3/base/6_final.gds"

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

# The extra rules are left out, as at a release of a block over 10,000 cells.
[decks]
extra_rules = false

# released views, held to the ones that make views builds from this layout
[[rebuilt]]
committed = "views/rebinner3.lef"
built = "build/rebinner3/views/rebinner3.lef"

# named one by one, since a pattern of this macro's name also takes ECO 1's views
[[rebuilt]]
committed = "views/rebinner3_slow_1p08V_125C.lib"
built = "build/rebinner3/views/rebinner3_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/rebinner3_fast_1p32V_m40C.lib"
built = "build/rebinner3/views/rebinner3_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/rebinner3_func.sdc"
built = "build/rebinner3/views/rebinner3_func.sdc"

[[rebuilt]]
committed = "views/rebinner3_shift.sdc"
built = "build/rebinner3/views/rebinner3_shift.sdc"

[[rebuilt]]
committed = "views/rebinner3_spares.txt"
built = "build/rebinner3/views/rebinner3_spares.txt"
