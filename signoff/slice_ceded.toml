include = ["signoff/slice.limits.toml", "signoff/slice_settings.toml", "signoff/slice_ceded_power.toml"]

# the engineering change's routed folder under build (-D layout=NAME reads another)
[vars]
layout = "eco/final"

[files]
synth = "build/slice/synth/tpmi_slice.v"
def = "build/$layout/tpmi_slice.def"
gds = "build/$layout/tpmi_slice.gds"

# power sources, which make derives from the ceded floorplan
[[rebuilt]]
committed = "signoff/slice_ceded_power.toml"
built = "build/slice/reports/ceded/power_sources.toml"

# The ceded revision is the base revision's routed database with its north
# edge moved down. Its logic may differ only by buffers, inverter pairs and
# sizes, and every pin keeps its edge, its place in the order and its shape.
# Cells of the band move and the die shrinks, so placement and outline are
# not kept.
[frozen]
start = "build/slice/final/tpmi_slice.def"
keep = ["ports", "logic", "pin_order", "pins"]
except = ["scan_*", "stat_*"]
reason = "the scan and status pins are the north edge's, and move down with it by the cede"

# The cede is at least 6% of the base height of 267.3 um, in whole rows.
[[goal]]
figure = "die_height_um"
max = 251.262

# the base die of 207,852.48 um2 at 94% of its height
[[goal]]
figure = "die_area_um2"
max = 195381

# about 3:1, as the base revision
[[goal]]
figure = "aspect"
value = "die_width_um / die_height_um"
min = 2.85
max = 3.15
