# The partition's settings, shared by both outlines: modes, ports, macros and scan

[[mode]]
name = "func"
sdc = ["constraints/rop_blend.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_blend.shift.sdc"]

# Port budgets of the partition, as the top's paths leave them. Every port
# faces a BUFx4 on the other side, with 10 fF of load.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["disp_*", "slot*"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["done_*"]
output_ns = [-0.02, 0.3]

[[timing.port]]
name = ["tile_rd_data*"]
input_ns = [0.0, 0.84]

[[timing.port]]
name = ["tile_wr_*"]
output_ns = [-0.06, 0.81]

# Scan ports: the top's half cycle and the wire from its scan ports
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.85]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.85]

# The kit's SRAM models do not match their LEF pins, so ours stand in. Their
# Liberty is typical-only and serves every corner, with the SDC's 10% derate.
[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/macros/fakeram_256x64.v"]

# The bench instantiates the whole slice, whose color queue uses this one
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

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
