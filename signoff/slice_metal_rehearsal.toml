include = ["signoff/slice.limits.toml", "signoff/slice_settings.toml"]

# The rehearsal's changed layout, its base and its patched netlist, the
# netlist of record. -D layout=FOLDER reads another layout, as the fault
# runs do.
[vars]
layout = "build/eco/metal/top_sticky/layout"
patch = "build/eco/metal/top_sticky/patch"
base = "build/slice/final"

[files]
synth = "$patch/patched/tpmi_slice.v"
def = "$layout/tpmi_slice.def"
gds = "$layout/tpmi_slice.gds"

# A metal-only change rewires spare cells and routes again. Every cell,
# filler included, keeps its master and place, and the ports keep their pins.
[frozen]
start = "$base/tpmi_slice.def"
keep = ["base_layers", "placement", "ports", "pins", "outline"]
reason = "a metal-only change may rewrite wires and vias alone"
