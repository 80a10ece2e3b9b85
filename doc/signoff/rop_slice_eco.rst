Sign-off of rop_slice-eco
=========================

Excerpts of the sign-off reports of release 1.2, the ECO on the routed top
of release 1.1 (``signoff/rop_slice.eco.toml``). The closing run
``clean-4`` was made by ``make signoff`` from a clean checkout of commit
4c50bbc (``runs/clean-4.rst``) and passed. The release run
``eco-release-1`` ran on the same layout afterwards and passed with the
record of ``clean-4``.

Whole run clean-4
-----------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 74 s
    PASS  electrical   13 of 13 items passed, 90 s
    PASS  slack        36 of 36 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 93 s
    PASS  rtl          6 of 6 items passed, 124 s
    PASS  bench        15 of 15 items passed, 128 s
    PASS  clocks       10 of 10 items passed, 226 s
    PASS  gatesim      24 of 24 items passed, 262 s
    PASS  power        3 of 3 items passed, 309 s
    PASS  ir           2 of 2 items passed, 359 s
            note: static, with ideal supplies: VDD at the 192 points of power.sources; VSS at the 224 points of power.sources
    PASS  mutants      2 of 2 items passed, 690 s
            note: survivor 5 (all): build/eco/src/rtl/top/rop_dispatch.sv:356: 'head_ptr != next_ptr' stuck at 1 in 'ahead_busy | (head_ptr != next_ptr)', in the logic of u_dispatch.queue_read_enable
            note: survivor 6 (all): build/eco/src/rtl/blend/blend_fma.sv:226: u_blend_se.g_lane[3].u_fma.normalized[3] stuck at 0 in '|normalized[24:0]', in the logic of u_blend_se.g_lane[3].u_fma.sticky (Yosys's $reduce_or, pin A, bit 3 of 25)
            note: survivor 20 (all): build/eco/src/rtl/common/rop_sram_1p_256x64.sv:22: u_blend_ne.u_port.disp_data_q[51] stuck at 0 at pin wd_in of u_blend_ne.u_ucode.u_sram.u_macro
    PASS  drc          3 of 3 items passed, 839 s
            note: the deck ran on 111 of the die's 551 windows; --seed draws others
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_quad_rate_pct=100 bench_quad_latency_cycles=13 bench_cycles=3631 bench_rate_n2_pct=99.88 bench_rate_n3_pct=99.53 synth_cells=14107 die_area_um2=52364 core_area_um2=51360 cell_area_um2=3040.6 wire_length_um=3.721e+05 power_mw=104.66 period_ns=1.25 setup_slack_ns=0.11743 hold_slack_ns=0.006717 timed_endpoints=21068 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS rop_slice-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check's figures in the run's ``report.json``: cells added 129,
removed 0, resized 0, moved 0, nets rerouted 920. The goals hold the first
two at 0 and cells added at most 150.

Release run eco-release-1
-------------------------

::

    PASS  frozen       7 of 7 items passed, 84 s
            note: clock_tree: frozen.except allows 6 changes
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rop_slice-eco: 31 passed; not applicable: antenna, rebuilt, faults
