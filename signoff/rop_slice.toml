include = "signoff/rop_slice.limits.toml"
design = "designs/rop_slice.json"
patience = 3

[files]
synth = "build/rop_slice/synth.v"
def = "build/rop_slice/final.def"
gds = "build/rop_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rop_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_slice.shift.sdc"]

# Every port faces a BUFx4 in the neighbouring block, with 10 fF of load.
# Reset and scan ports get half a cycle, and in shift mode every port does.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
input_pct = [0, 50]
output_pct = [0, 50]

# The partition, hardened once and placed four times. Its views are written
# by the flow from the routed partition.
[[macro]]
name = "rop_blend"
lef = "build/rop_blend/rop_blend.lef"
gds = "build/rop_blend/final.gds"
lib = { slow = "build/rop_blend/rop_blend_slow.lib", typical = "build/rop_blend/rop_blend_typical.lib", fast = "build/rop_blend/rop_blend_fast.lib" }
model = ["rtl/blend/rop_blend.sv"]

# The kit's SRAM models do not match their LEF pins, so ours stand in. Their
# Liberty is typical-only and serves every corner, with the SDC's 10% derate.
[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# Bump feed points on M9 follow once the die and the M9 straps are fixed:
# 16 um pads on a 50 um pitch for each rail, VSS offset from VDD by 25 um,
# with one point on each strap under a pad.
