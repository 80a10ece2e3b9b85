# Slice top settings for the compact outline, on top of the base ones

source flow/rop_slice.tcl

# Views of the compact partition
set block_lefs {build/rop_blend_compact/rop_blend.lef}
set block_libs {build/rop_blend_compact/rop_blend_CORNER.lib}

# Floorplan. The die fills the chip's 263 x 175 um site at 1.5 to 1 (see the
# specification, section Release 2.1). The west strip grows to 5.724 um so
# that the spine keeps its 45.468 um, and the four rows that the height
# leaves over stay above the north partitions, which puts the channel at
# 11.88 um.
set die_size {262.44 174.96}
set west_strip 5.724
set north_spare_rows 4
