{
  "top": "rop_blend",
  "files": [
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
    "rtl/blend/rop_blend.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rop_slice_tb",
    "instance": "dut.u_blend_sw",
    "files": [
      "rtl/top/rop_pkg.sv",
      "rtl/common/rop_sram_2p_64x64.sv",
      "rtl/top/rop_reset.sv",
      "rtl/top/rop_ingress.sv",
      "rtl/top/rop_kill_table.sv",
      "rtl/top/rop_color_queue.sv",
      "rtl/top/rop_dispatch.sv",
      "rtl/top/rop_retire.sv",
      "rtl/top/rop_sram_2p_128x64_mask.sv",
      "rtl/top/rop_write_mask.sv",
      "rtl/top/rop_tile_buffer.sv",
      "rtl/top/rop_xbar.sv",
      "rtl/top/rop_resolve.sv",
      "rtl/top/rop_slice.sv",
      "tb/rop_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate_n2",
      "+test=rate_n3",
      "+test=latency",
      "+test=reset",
      "+test=drain",
      "+test=hazards",
      "+test=programs",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=state_index +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rop_model",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rop_blend_compact.tcl",
    "sdc": [
      "constraints/rop_blend.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
