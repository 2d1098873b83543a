include = "signoff/lane.limits.toml"
design = "designs/lane.json"

# The rehearsal's changed layout, its base and its patched netlist, the
# netlist of record. -D layout=FOLDER reads another layout, as the fault
# runs do.
[vars]
layout = "build/eco/metal/lane_enable/layout"
patch = "build/eco/metal/lane_enable/patch"
base = "build/lane/final"

[files]
synth = "$patch/patched/tpmi_lane.v"
def = "$layout/tpmi_lane.def"
gds = "$layout/tpmi_lane.gds"

# memories, with the project's true-write models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

# partition port budgets, from the specification's lane partition interface
[[timing.port]]
name = "*"
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# A metal-only change rewires spare cells and routes again. Every cell,
# filler included, keeps its master and place, and the ports keep their pins.
[frozen]
start = "$base/tpmi_lane.def"
keep = ["base_layers", "placement", "ports", "pins", "outline"]
reason = "a metal-only change may rewrite wires and vias alone"
