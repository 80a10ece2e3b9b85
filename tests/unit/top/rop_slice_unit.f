rtl/common/rop_clock_gate.sv
rtl/common/rop_sram_2p_64x64.sv
rtl/common/rop_sram_2p_128x64.sv
rtl/macros/fakeregfile_64x64.v
rtl/macros/fakeregfile_128x64.v
sim/ICGx1_ASAP7_75t_R.v
rtl/top/rop_pkg.sv
rtl/top/rop_reset.sv
rtl/top/rop_ingress.sv
rtl/top/rop_kill_table.sv
rtl/top/rop_color_queue.sv
rtl/top/rop_dispatch.sv
rtl/top/rop_retire.sv
rtl/top/rop_sram_2p_128x64_mask.sv
rtl/top/rop_write_mask.sv
rtl/top/rop_tile_buffer.sv
rtl/top/rop_xbar.sv
rtl/top/rop_resolve.sv
rtl/top/rop_slice.sv
tests/unit/top/rop_blend_standin.sv
tests/unit/top/rop_slice_unit_tb.sv
