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
model = [
  "rtl/blend/blend_pkg.sv",
  "rtl/common/rop_clock_gate.sv",
  "rtl/common/rop_sram_1p_256x64.sv",
  "rtl/common/rop_sram_2p_128x64.sv",
  "rtl/blend/blend_port.sv",
  "rtl/blend/blend_state.sv",
  "rtl/blend/blend_ucode.sv",
  "rtl/blend/blend_regfile.sv",
  "rtl/blend/blend_thread.sv",
  "rtl/blend/blend_fma.sv",
  "rtl/blend/blend_minmax.sv",
  "rtl/blend/blend_rcp.sv",
  "rtl/blend/blend_pack.sv",
  "rtl/blend/blend_writeback.sv",
  "rtl/blend/rop_blend.sv",
]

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

# The chip's bumps, 16 um pads 50 um apart for each rail with VSS 25 um east
# of VDD, in four rows centred on the 186.84 um die height. Each pad feeds the
# M9 straps of its rail that run under it.
[power.sources]
VDD = [
  ["M9", 38.596, 18.42], ["M9", 38.596, 68.42], ["M9", 38.596, 118.42], ["M9", 38.596, 168.42],
  ["M9", 88.676, 18.42], ["M9", 88.676, 68.42], ["M9", 88.676, 118.42], ["M9", 88.676, 168.42],
  ["M9", 138.756, 18.42], ["M9", 138.756, 68.42], ["M9", 138.756, 118.42], ["M9", 138.756, 168.42],
  ["M9", 145.796, 18.42], ["M9", 145.796, 68.42], ["M9", 145.796, 118.42], ["M9", 145.796, 168.42],
  ["M9", 188.836, 18.42], ["M9", 188.836, 68.42], ["M9", 188.836, 118.42], ["M9", 188.836, 168.42],
  ["M9", 238.916, 18.42], ["M9", 238.916, 68.42], ["M9", 238.916, 118.42], ["M9", 238.916, 168.42],
]
VSS = [
  ["M9", 13.556, 18.42], ["M9", 13.556, 68.42], ["M9", 13.556, 118.42], ["M9", 13.556, 168.42],
  ["M9", 63.636, 18.42], ["M9", 63.636, 68.42], ["M9", 63.636, 118.42], ["M9", 63.636, 168.42],
  ["M9", 113.716, 18.42], ["M9", 113.716, 68.42], ["M9", 113.716, 118.42], ["M9", 113.716, 168.42],
  ["M9", 157.796, 18.42], ["M9", 157.796, 68.42], ["M9", 157.796, 118.42], ["M9", 157.796, 168.42],
  ["M9", 163.796, 18.42], ["M9", 163.796, 68.42], ["M9", 163.796, 118.42], ["M9", 163.796, 168.42],
  ["M9", 213.876, 18.42], ["M9", 213.876, 68.42], ["M9", 213.876, 118.42], ["M9", 213.876, 168.42],
  ["M9", 263.956, 18.42], ["M9", 263.956, 68.42], ["M9", 263.956, 118.42], ["M9", 263.956, 168.42],
]
