# The top's settings, shared by both outlines and by the configuration of any
# ECO on a top's layout: modes, ports, macros, scan and spares. Each outline
# names its partition's build folder (partition) and its own bumps.
patience = 3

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
lef = "$partition/rop_blend.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/rop_blend_slow.lib", typical = "$partition/rop_blend_typical.lib", fast = "$partition/rop_blend_fast.lib" }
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

# Spare cells (spare_c*) for metal-only fixes, placed at the floorplan:
# each cluster's gates have every input on its own tie cell and no output
# connected, and its flop takes the tie on D and stands in a scan chain.
# The structure check finds no constant output, unread input or undriven
# net among them, and an [[allow]] entry that matches no finding fails, so
# they have none.

# Quads at one tile position with their exact credit edges, a run beyond the
# bench's twelve. It counts for coverage and mutants, whose runs must all pass
# with no mutant on.
[[extra_bench]]
top = "rop_slice_tb"
files = ["tb/rop_slice_tb.sv"]
plusargs = ["+test=same_position"]
