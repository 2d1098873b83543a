include = ["signoff/slice.limits.toml", "signoff/slice_settings.toml", "signoff/slice_power.toml"]

# the routed folder under build/slice (-D layout=NAME reads another)
[vars]
layout = "final"

[files]
synth = "build/slice/synth/tpmi_slice.v"
def = "build/slice/$layout/tpmi_slice.def"
gds = "build/slice/$layout/tpmi_slice.gds"

# power sources, which make derives from the base revision's floorplan
[[rebuilt]]
committed = "signoff/slice_power.toml"
built = "build/slice/reports/base/power_sources.toml"

