include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/synth/tpmi_lane.v"
def = "build/lane/final/tpmi_lane.def"
gds = "build/lane/final/tpmi_lane.gds"

# memories, with the project's true-write models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# Two runs that the closing-row cases pushed out of the design's list of
# twelve. Coverage and mutants run them, the bench check and a release do not.
# config_midway also runs, with late taking, inside the list's series case.
[[extra_bench]]
top = "tpmi_lane_tb"
files = ["tb/tpmi_lane_tb.sv"]
plusargs = ["+case=config_midway", "+case=basic"]

# Power is judged on release 1.2's workload, the basic case with late
# taking, so that it does not move with the order of the bench list and
# compares with 1.2's figure.
[power]
workload = "+case=basic +taken=slow"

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
