include = "signoff/slice.limits.toml"
design = "design.json"

[files]
synth = "build/slice/synth/tpmi_slice.v"
def = "build/slice/final/tpmi_slice.def"
gds = "build/slice/final/tpmi_slice.gds"

# memories inside the lanes, with the project's true-write models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# hardened lane, from its own flow
[[macro]]
name = "tpmi_lane"
lef = "build/lane/views/tpmi_lane.lef"
gds = "build/lane/final/tpmi_lane.gds"
lib = { slow = "build/lane/views/tpmi_lane_place_ss.lib", typical = "build/lane/views/tpmi_lane_place_tt.lib", fast = "build/lane/views/tpmi_lane_place_ff.lib" }

# modes
[[mode]]
name = "func"
sdc = ["constraints/slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc"]

# slice port drivers and loads, from the interface document
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# status flags, registered, read by the chip's status collector
[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.500]

# tester budget in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
