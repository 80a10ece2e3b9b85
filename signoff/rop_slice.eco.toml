# Release 1.2: the top of release 1.1 with the channel write disable made as
# a functional ECO on its routed layout. The partition stands as built.
include = "signoff/rop_slice.common.toml"
name = "rop_slice-eco"
design = "eco/rop_slice.json"

[files]
synth = "build/rop_slice_eco/synth.v"
def = "build/rop_slice_eco/final.def"
gds = "build/rop_slice_eco/final.gds"

# The rebuilt 1.1 top is the start. The six registers of the CTRL copy are
# new sinks of the tree, on leaves that already clock top flops.
[frozen]
start = "build/rop_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_write_mask.*"]
reason = "the six registers of the top's CTRL copy are added by the ECO and join existing leaves of the clock tree"

# No cell of the start moves or goes, and the ECO adds at most the ceiling
# that the specification derives (section Release 1.2 ECO)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 150
