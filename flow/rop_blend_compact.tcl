# Blend partition settings for the compact outline, on top of the base ones

source flow/rop_blend.tcl

# Floorplan. The outline follows from the chip's 263 x 175 um site (see the
# specification, section Release 2.1), and cells and SRAMs fill 66% of its
# core. The three SRAMs no longer stack in the west column, so the register
# file copies take the west column and the microcode RAM the north edge.
set core_utilization 66
set die_size {104.544 79.92}
set floorplan_script flow/floorplan_rop_blend_compact.tcl
set ucode_edge north
set ucode_gap 18.0

# Placement
set place_density 0.72
