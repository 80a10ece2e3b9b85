{
  "top": "rop_slice",
  "files": [
    "build/eco/src/rtl/blend/blend_pkg.sv",
    "build/eco/src/rtl/top/rop_pkg.sv",
    "build/eco/src/rtl/common/rop_clock_gate.sv",
    "build/eco/src/rtl/common/rop_sram_1p_256x64.sv",
    "build/eco/src/rtl/common/rop_sram_2p_128x64.sv",
    "build/eco/src/rtl/common/rop_sram_2p_64x64.sv",
    "build/eco/src/rtl/blend/blend_port.sv",
    "build/eco/src/rtl/blend/blend_state.sv",
    "build/eco/src/rtl/blend/blend_ucode.sv",
    "build/eco/src/rtl/blend/blend_regfile.sv",
    "build/eco/src/rtl/blend/blend_thread.sv",
    "build/eco/src/rtl/blend/blend_fma.sv",
    "build/eco/src/rtl/blend/blend_minmax.sv",
    "build/eco/src/rtl/blend/blend_rcp.sv",
    "build/eco/src/rtl/blend/blend_pack.sv",
    "build/eco/src/rtl/blend/blend_writeback.sv",
    "build/eco/src/rtl/blend/rop_blend.sv",
    "build/eco/src/rtl/top/rop_reset.sv",
    "build/eco/src/rtl/top/rop_ingress.sv",
    "build/eco/src/rtl/top/rop_kill_table.sv",
    "build/eco/src/rtl/top/rop_color_queue.sv",
    "build/eco/src/rtl/top/rop_dispatch.sv",
    "build/eco/src/rtl/top/rop_retire.sv",
    "build/eco/src/rtl/top/rop_sram_2p_128x64_mask.sv",
    "build/eco/src/rtl/top/rop_write_mask.sv",
    "build/eco/src/rtl/top/rop_tile_buffer.sv",
    "build/eco/src/rtl/top/rop_xbar.sv",
    "build/eco/src/rtl/top/rop_resolve.sv",
    "build/eco/src/rtl/top/rop_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rop_slice_tb",
    "files": [
      "build/eco/src/tb/rop_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +vectors=build/eco/src/tests/cases/vectors",
      "+test=rate_n2 +vectors=build/eco/src/tests/cases/vectors",
      "+test=rate_n3 +vectors=build/eco/src/tests/cases/vectors",
      "+test=latency +vectors=build/eco/src/tests/cases/vectors",
      "+test=reset +vectors=build/eco/src/tests/cases/vectors",
      "+test=drain +vectors=build/eco/src/tests/cases/vectors",
      "+test=hazards +vectors=build/eco/src/tests/cases/vectors",
      "+test=programs +vectors=build/eco/src/tests/cases/vectors",
      "+test=random +seed=1 +vectors=build/eco/src/tests/cases/vectors",
      "+test=masked_clear +vectors=build/eco/src/tests/cases/vectors",
      "+test=state_index +seed=3 +vectors=build/eco/src/tests/cases/vectors",
      "+test=write_disable +vectors=build/eco/src/tests/cases/vectors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/rop_model",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "rop_blend"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rop_slice.tcl",
    "sdc": [
      "constraints/rop_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
