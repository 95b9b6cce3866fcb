include = ["signoff/rebinner.limits.toml", "signoff/power_sources_rebinner.toml"]
design = "design.json"

[files]
synth = "build/synth/rebinner.v"
def = "build/flow/results/ihp-sg13g2/rebinner/base/final.def"
gds = "build/flow/results/ihp-sg13g2/rebinner/base/6_final.gds"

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
committed = "views/rebinner.lef"
built = "build/views/rebinner.lef"

[[rebuilt]]
committed = "views/rebinner_*.lib"
built = "build/views/rebinner_*.lib"

[[rebuilt]]
committed = "views/rebinner_*.sdc"
built = "build/views/rebinner_*.sdc"

[[rebuilt]]
committed = "views/rebinner_spares.txt"
built = "build/views/rebinner_spares.txt"
