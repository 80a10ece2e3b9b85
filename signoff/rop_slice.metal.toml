# Release 1.4: the masked clear made in metal alone on the routed 1.3 top,
# from its spare cells. The partition stands as built.
include = "signoff/rop_slice.common.toml"
name = "rop_slice-metal"
design = "eco/rop_slice.json"

[files]
synth = "build/rop_slice_metal/synth.v"
def = "build/rop_slice_metal/final.def"
gds = "build/rop_slice_metal/final.gds"

# The rebuilt 1.3 top is the start; the ECO stage stops unless it equals the
# committed digest of the 1.3 build. Only M1 to M4 and V1 to V3 may change.
[frozen]
start = "build/rop_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

# No cell of the start is added, removed, moved or resized, and at most twice
# the nets that the specification derives are rerouted (section Release 1.4)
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

[[goal]]
figure = "nets_rerouted"
max = 40

# Faults in the ECO's own mapping: each is a wrong line of the delta, routed
# as the stage routes it, and the bench on the ECO netlist must catch it
[[fault]]
patch = "tests/faults/metal/wrong_tap.patch"
build = "make metal-def"
needs = ["build/rop_slice/final.def", "build/rop_slice/final.gds", "build/rop_slice_metal/synth.v"]
fails = "gatesim"

[[fault]]
patch = "tests/faults/metal/reset_left_out.patch"
build = "make metal-def"
needs = ["build/rop_slice/final.def", "build/rop_slice/final.gds", "build/rop_slice_metal/synth.v"]
fails = "gatesim"

[[fault]]
patch = "tests/faults/metal/keep_inverted.patch"
build = "make metal-def"
needs = ["build/rop_slice/final.def", "build/rop_slice/final.gds", "build/rop_slice_metal/synth.v"]
fails = "gatesim"
