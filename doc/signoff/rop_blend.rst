Sign-off of rop_blend
=====================

Excerpts of the sign-off report of the routed partition in the closing run of
release 1.3, ``clean-5``: ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
from a clean checkout of commit 174759c (``runs/clean-5.rst``). The lines
are copied from the run's log and from ``build/signoff/rop_blend/report.json``.

Whole run
---------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 20 s
    PASS  grid         7 of 7 items passed, 24 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    6 of 6 items passed, 30 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  equiv        6 of 6 items passed, 91 s
    PASS  parasitics   3 of 3 items passed, 91 s
    PASS  electrical   13 of 13 items passed, 92 s
    PASS  lvs          7 of 7 items passed, 92 s
    PASS  macros       11 of 11 items passed, 92 s
    PASS  slack        36 of 36 items passed, 92 s
    PASS  corners      11 of 11 items passed, 94 s
    PASS  routing      5 of 5 items passed, 136 s
    PASS  exceptions   3 of 3 items passed, 217 s
    PASS  clocks       10 of 10 items passed, 217 s
    PASS  constrained  19 of 19 items passed, 217 s
    PASS  sdc          20 of 20 items passed, 217 s
    PASS  crossings    2 of 2 items passed, 260 s
    PASS  coverage     3 of 3 items passed, 260 s
    PASS  bench        15 of 15 items passed, 294 s
    PASS  gatesim      24 of 24 items passed, 376 s
    PASS  power        3 of 3 items passed, 379 s
    PASS  mutants      2 of 2 items passed, 421 s
    PASS  drc          3 of 3 items passed, 423 s
            note: the deck ran on 36 of the die's 108 windows; --seed draws others
            note: 22197 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 437 s
    PASS  rtl          7 of 7 items passed, 449 s
            note: not a full proof: 21 of 13498 compare points rest on 20000 random cycles (g_lane[0].u_fma.stage1_product_low[10], g_lane[0].u_fma.stage1_product_low[11], g_lane[0].u_fma.stage1_product_low[12] and 18 more)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_quad_rate_pct=100 bench_quad_latency_cycles=13 bench_cycles=3631 bench_rate_n2_pct=99.88 bench_rate_n3_pct=99.53 synth_cells=24603 die_area_um2=9816.4 core_area_um2=9389.1 cell_area_um2=4129.2 wire_length_um=1.8491e+05 power_mw=12.294 period_ns=1.25 setup_slack_ns=0.024306 hold_slack_ns=0.009299 timed_endpoints=18222 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS rop_blend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items
-----

::

    slack
      PASS  setup/func/SS: 0.024306 ns (at least 0), g_lane[0].u_fma.stage1_addend[4]$_DFF_P_/QN to g_lane[0].u_fma.stage2_magnitude[27]$_DFF_P_/D
      PASS  output_setup/func/SS: 0.063474 ns (at least 0), u_thread.g_thread[1].destination[43]$_DFF_P_/QN to scan_out[1]
      PASS  hold/func/SS: 0.032346 ns (at least 0), tile_rd_data[28] to u_port.tile_rd_data_q[28]$_DFF_P_/D
      PASS  output_hold/func/SS: 0.1029 ns (at least 0), spare_c06_flop/QN to scan_out[0]
      PASS  pulse_width/func/SS: 0.55314 ns (at least 0), u_state.constant1[12]$_DFF_P_/CLK
      PASS  min_period/func/SS: 1.093 ns (at least 0), u_regfile.u_copy_a.u_macro/rclk
      PASS  setup/func/FF: 0.12124 ns (at least 0), scan_in[3] to u_port.disp_cov_q[0]$_DFF_P_/SI
      PASS  output_setup/func/FF: 0.13475 ns (at least 0), u_thread.g_thread[1].destination[43]$_DFF_P_/QN to scan_out[1]
      PASS  hold/func/FF: 0.009299 ns (at least 0), slot[1] to u_port.slot_q[1]$_DFF_P_/D
      PASS  output_hold/func/FF: 0.048688 ns (at least 0), u_port.disp_data_q[15]$_DFF_P_/QN to scan_out[3]
      PASS  pulse_width/func/FF: 0.59082 ns (at least 0), u_thread.g_thread[11].source[24]$_DFF_P_/CLK
      PASS  min_period/func/FF: 1.093 ns (at least 0), u_regfile.u_copy_a.u_macro/rclk
    electrical
      PASS  slew/func/SS: 0 pins over; worst rebuffer1257/A 0.1654 ns (at most 0.227)
      PASS  capacitance/func/SS: 0 pins over; worst _37398_/Y 7.786 fF (at most 23.04)
      PASS  port_buffers: 0 ports meet logic with no buffer or pad between
    ir
      PASS  drop/VDD: 0.15557 % (at most 0.5), 1.09 mV at clkbuf_leaf_3_clk (37.854, 73.17)
      PASS  drop/VSS: 0.13343 % (at most 0.5), 0.934 mV at clkbuf_leaf_3_clk (37.854, 72.9)
    power
      PASS  annotated: 100 % (at least 95), of 125097 pins
      PASS  total: 12.29 mW on the run test=workload, mode func, corner TT
      PASS  period/clk: the workload test=workload runs clk at 1.25 ns, and the mode func signs it off at 1.25 ns
    equiv
      PASS  ports: the same port bits as the synthesised netlist
      PASS  outputs: 80 of 80 outputs proved equal to the synthesised netlist
      PASS  registers: 4381 of 4381 registers' next states proved equal to the synthesised netlist
      PASS  clocks: 4335 of 4335 registers' clocks and edges proved equal to the synthesised netlist
      PASS  resets: 4335 of 4335 registers' resets and sets proved equal to the synthesised netlist
      PASS  macros: 367 of 367 macro inputs proved equal to the synthesised netlist
    rtl
      PASS  ports: the same port bits as the RTL
      PASS  outputs: 80 of 80 outputs proved equal to the RTL
      PASS  registers: 4360 of 4381 registers' next states proved equal to the RTL
      PASS  clocks: 4335 of 4335 registers' clocks and edges proved equal to the RTL
      PASS  resets: 4335 of 4335 registers' resets and sets proved equal to the RTL
      PASS  macros: 367 of 367 macro inputs proved equal to the RTL
      PASS  random: 0 differences from the RTL in 64 random runs of 20000 cycles
    mutants
      PASS  all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
      PASS  control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
    coverage
      PASS  pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason
      PASS  lines: 100 % (at least 90), 500 of 500 covered
      PASS  branches: 100 % (at least 90), 232 of 232 covered
    drc
      PASS  gds/wires: 0 wires, vias or pins of the database are missing from the GDS
      PASS  gds/cells: 0 cells differ between the GDS and the database
      PASS  deck: ran 258 rules; markers in build/signoff/rop_blend/drc/violations.txt
    structure
      PASS  latch: 0 unlisted latches
      PASS  loop: 0 unlisted combinational loops
      PASS  constant_output: 0 unlisted constant outputs
      PASS  unread_input: 0 unlisted unread inputs
      PASS  undriven: 0 unlisted undriven nets and pins
      PASS  drivers: 0 unlisted nets with drivers that can fight
