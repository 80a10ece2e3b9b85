Sign-off of rop_slice
=====================

Excerpts of the sign-off report of the routed top in the closing run of
release 1.3, ``clean-5``: ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
from a clean checkout of commit 174759c (``runs/clean-5.rst``). The lines
are copied from the run's log and from ``build/signoff/rop_slice/report.json``.

Whole run
---------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 19 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    6 of 6 items passed, 30 s
    PASS  grid         7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 92 s
    PASS  parasitics   3 of 3 items passed, 106 s
    PASS  electrical   13 of 13 items passed, 107 s
    PASS  crossings    2 of 2 items passed, 107 s
    PASS  slack        36 of 36 items passed, 108 s
    PASS  corners      11 of 11 items passed, 112 s
    PASS  coverage     3 of 3 items passed, 215 s
    PASS  bench        15 of 15 items passed, 217 s
    PASS  rtl          6 of 6 items passed, 240 s
    PASS  macros       15 of 15 items passed, 282 s
    PASS  routing      5 of 5 items passed, 297 s
    PASS  exceptions   3 of 3 items passed, 307 s
    PASS  clocks       10 of 10 items passed, 307 s
    PASS  constrained  19 of 19 items passed, 307 s
    PASS  sdc          20 of 20 items passed, 309 s
    PASS  lvs          7 of 7 items passed, 332 s
    PASS  power        3 of 3 items passed, 363 s
    PASS  gatesim      24 of 24 items passed, 397 s
    PASS  ir           2 of 2 items passed, 464 s
    PASS  mutants      2 of 2 items passed, 1035 s
    PASS  drc          3 of 3 items passed, 1047 s
            note: the deck ran on 111 of the die's 551 windows; --seed draws others
            note: 179045 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_quad_rate_pct=100 bench_quad_latency_cycles=13 bench_cycles=3631 bench_rate_n2_pct=99.88 bench_rate_n3_pct=99.53 synth_cells=14176 die_area_um2=52364 core_area_um2=51360 cell_area_um2=3212.4 wire_length_um=3.7468e+05 power_mw=105.67 period_ns=1.25 setup_slack_ns=0.10515 hold_slack_ns=0.006821 timed_endpoints=21192 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Items
-----

::

    slack
      PASS  setup/func/SS: 0.10515 ns (at least 0), kill_tag[5] to u_kill_table.kill_tag_q[5]$_DFF_P_/D
      PASS  output_setup/func/SS: 0.12803 ns (at least 0), u_retire.retire_credit$_SDFF_PP0_/QN to retire_credit
      PASS  hold/func/SS: 0.022298 ns (at least 0), frag_data[26] to u_ingress.port_data[26]$_DFF_P_/D
      PASS  output_hold/func/SS: 0.14808 ns (at least 0), u_kill_table.g_entry[11].entry_mask[6]$_SDFF_PP1_/QN to scan_out[1]
      PASS  pulse_width/func/SS: 0.50372 ns (at least 0), u_blend_ne/clk
      PASS  min_period/func/SS: 0.016357 ns (at least 0), u_blend_ne/clk
      PASS  output_setup/func/FF: 0.25472 ns (at least 0), u_retire.retire_credit$_SDFF_PP0_/QN to retire_credit
      PASS  setup/func/FF: 0.26076 ns (at least 0), kill_tag[5] to u_kill_table.kill_tag_q[5]$_DFF_P_/D
      PASS  hold/func/FF: 0.006821 ns (at least 0), spare_c41_flop/QN to u_kill_table.g_entry[18].entry_mask[1]$_SDFF_PP1_/SI
      PASS  output_hold/func/FF: 0.06695 ns (at least 0), u_kill_table.g_entry[11].entry_mask[6]$_SDFF_PP1_/QN to scan_out[1]
      PASS  pulse_width/func/FF: 0.56474 ns (at least 0), u_blend_ne/clk
      PASS  min_period/func/FF: 0.45 ns (at least 0), u_blend_ne/clk
    electrical
      PASS  slew/func/SS: 0 pins over; worst rebuffer5822/A 0.1578 ns (at most 0.227)
      PASS  capacitance/func/SS: 0 pins over; worst _18602_/Y 9.6 fF (at most 23.04)
      PASS  port_buffers: 0 ports meet logic with no buffer or pad between
    ir
      PASS  drop/VDD: 0.948 % (at most 2), 6.64 mV at u_blend_se (222.522, 44.304)
      PASS  drop/VSS: 0.88657 % (at most 2), 6.21 mV at u_color_queue.u_queue_2.u_macro (142.83, 55.776)
    power
      PASS  annotated: 100 % (at least 95), of 87661 pins
      PASS  total: 105.7 mW on the run test=workload, mode func, corner TT
      PASS  period/clk: the workload test=workload runs clk at 1.25 ns, and the mode func signs it off at 1.25 ns
    equiv
      PASS  ports: the same port bits as the synthesised netlist
      PASS  outputs: 262 of 262 outputs proved equal to the synthesised netlist
      PASS  registers: 4045 of 4045 registers' next states proved equal to the synthesised netlist
      PASS  clocks: 3982 of 3982 registers' clocks and edges proved equal to the synthesised netlist
      PASS  resets: 3982 of 3982 registers' resets and sets proved equal to the synthesised netlist
      PASS  macros: 2388 of 2388 macro inputs proved equal to the synthesised netlist
    rtl
      PASS  ports: the same port bits as the RTL
      PASS  outputs: 262 of 262 outputs proved equal to the RTL
      PASS  registers: 4045 of 4045 registers' next states proved equal to the RTL
      PASS  clocks: 3982 of 3982 registers' clocks and edges proved equal to the RTL
      PASS  resets: 3982 of 3982 registers' resets and sets proved equal to the RTL
      PASS  macros: 2388 of 2388 macro inputs proved equal to the RTL
    mutants
      PASS  all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent); see build/signoff/rop_slice/mutants/mutants.csv
      PASS  control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
    coverage
      PASS  pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason
      PASS  lines: 100 % (at least 90), 877 of 877 covered
      PASS  branches: 100 % (at least 90), 358 of 358 covered
    drc
      PASS  gds/wires: 0 wires, vias or pins of the database are missing from the GDS
      PASS  gds/cells: 0 cells differ between the GDS and the database
      PASS  deck: ran 258 rules; markers in build/signoff/rop_slice/drc/violations.txt
    structure
      PASS  latch: 0 unlisted latches
      PASS  loop: 0 unlisted combinational loops
      PASS  constant_output: 0 unlisted constant outputs
      PASS  unread_input: 0 unlisted unread inputs
      PASS  undriven: 0 unlisted undriven nets and pins
      PASS  drivers: 0 unlisted nets with drivers that can fight
