Sign-off of rop_blend
=====================

Excerpts of the sign-off reports of the routed partition. The closing run of
release 1.1, ``clean-3``, was made by ``make signoff`` from a clean checkout
of commit c84445e (``runs/clean-3.rst``) and passed.

Whole run clean-3
-----------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  slack        36 of 36 items passed, 222 s
    PASS  lvs          7 of 7 items passed, 225 s
    PASS  gatesim      24 of 24 items passed, 920 s
    PASS  power        3 of 3 items passed, 935 s
    PASS  drc          3 of 3 items passed, 981 s
            note: the deck ran on 36 of the die's 108 windows; --seed draws others
            note: 21449 markers lie in 9 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed, 992 s
            note: not a full proof: 20 of 13457 compare points rest on 20000 random cycles (g_lane[0].u_fma.stage1_product_low[10], ...)
    PASS  mutants      2 of 2 items passed, 997 s
    PASS  ir           2 of 2 items passed, 1029 s
            note: static, with ideal supplies: VDD over its 53 pin shapes on M5; VSS over its 54 pin shapes on M5
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_quad_rate_pct=100 bench_quad_latency_cycles=13 bench_cycles=3631 bench_rate_n2_pct=99.88 bench_rate_n3_pct=99.53 synth_cells=24619 die_area_um2=9816.4 core_area_um2=9389.1 cell_area_um2=4019.8 wire_length_um=1.7609e+05 power_mw=12.092 period_ns=1.25 setup_slack_ns=0.035149 hold_slack_ns=0.008065 timed_endpoints=18136 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS rop_blend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check ran this time, with the locked files beside the clone, and
the goals now include the partition's power (at most 15 mW). Power fell from
22.99 mW in ``clean-2`` to 12.09 mW with the SRAM clock gates, and setup
rose from +18.3 to +35.1 ps.

The run's own report folder was later written over by the partition's
release run ``blend-release-3`` on the same layouts, whose record check
found all 17 recorded figures equal to those of ``clean-3``. The items
below therefore come from ``blend-release-3``::

    power total 12.09 mW on the run test=workload, mode func, corner TT
    ir drop/VDD 0.11 % (at most 0.5), 0.77 mV at clkbuf_leaf_3_clk (25.38, 53.19)
    ir drop/VSS 0.13057 % (at most 0.5), 0.914 mV at clkbuf_leaf_3_clk (25.38, 52.92)
    slack setup/func/SS 0.035149 ns (at least 0), scan_in[3] to u_port.disp_cov_q[0]$_DFF_P_/SI
    slack hold/func/FF 0.008065 ns (at least 0), stage2_e[6]$_DFF_P_/QN to stage0_e[8]$_DFF_P_/SI

Two more DRC draws passed on this layout after ``clean-3``, with
``signoff run signoff/rop_blend.toml --only drc --seed N`` and an output
folder of their own: ``blend-drc-4`` (seed 2) and ``blend-drc-5`` (seed 3)::

    PASS  drc          3 of 3 items passed, 693 s
            note: the deck ran on 36 of the die's 108 windows; --seed draws others

The draws with seeds 2 and 3 below ran on the layout of release 1.0.

Release 1.0
-----------

The excerpts below are of release 1.0. Its closing run, ``blend-signoff-6``,
was made by ``make signoff`` from a clean checkout of commit 7b87c97
(``clean-2``, ``runs/clean-2.rst``) and passed. That layout was the same as
in ``clean-1``.

Whole run blend-signoff-6
~~~~~~~~~~~~~~~~~~~~~~~~~

::

    PASS  equiv        6 of 6 items passed, 194 s
    PASS  slack        36 of 36 items passed, 203 s
    PASS  lvs          7 of 7 items passed, 205 s
    PASS  rtl          7 of 7 items passed, 594 s
            note: not a full proof: 24 of 13452 compare points rest on 20000 random cycles (g_lane[0].u_fma.stage1_product_low[10], ...)
    PASS  power        3 of 3 items passed, 733 s
    PASS  gatesim      24 of 24 items passed, 778 s
    PASS  ir           2 of 2 items passed, 812 s
    PASS  drc          3 of 3 items passed, 855 s
            note: the deck ran on 36 of the die's 108 windows; --seed draws others
            note: 21954 markers lie in 9 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 856 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: synth_cells=24503 die_area_um2=9816.4 cell_area_um2=4000.8 power_mw=22.987 period_ns=1.25 setup_slack_ns=0.018322 hold_slack_ns=0.007785
    SIGNOFF PASS rop_blend: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The goal on the frozen outline is new (9,816.4 um2 against 9,817). The drop
is 0.29% on VDD and 0.23% on VSS, against 0.5%.

Third DRC draw blend-drc-3
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rop_blend.toml --only drc --seed 3`` on the same layout
passed::

    PASS  drc          3 of 3 items passed, 1084 s
            note: the deck ran on 36 of the die's 108 windows; --seed draws others
            note: 22164 markers lie in 10 rules that stock blocks break too, and are not judged

Whole run blend-signoff-5
~~~~~~~~~~~~~~~~~~~~~~~~~

::

    PASS  slack        36 of 36 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 615 s
    PASS  rtl          7 of 7 items passed, 847 s
            note: not a full proof: 24 of 13452 compare points rest on 20000 random cycles (g_lane[0].u_fma.stage1_product_low[10], ...)
    PASS  gatesim      24 of 24 items passed, 966 s
    PASS  power        3 of 3 items passed, 982 s
    PASS  drc          3 of 3 items passed, 1037 s
            note: the deck ran on 36 of the die's 108 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1042 s
    PASS  ir           2 of 2 items passed, 1062 s
    figures: synth_cells=24503 cell_area_um2=4000.8 power_mw=22.987 period_ns=1.25 setup_slack_ns=0.018322 hold_slack_ns=0.007785
    SIGNOFF PASS rop_blend: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Setup fell from +44.2 to +18.3 ps against ``blend-signoff-4``, because the
reads now leave the partition 370 ps where they left 400 and the placement
changed with them. The worst paths are inside the FMA. The rtl check passed,
but 24 of its compare points in the FMA's partial products rest on random
simulation, not on a proof.

Second DRC draw blend-drc-2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rop_blend.toml --only drc --seed 2`` on the same layout
drew other windows of the die and passed::

    PASS  drc          3 of 3 items passed, 508 s
            note: the deck ran on 36 of the die's 108 windows; --seed draws others

Whole run on blend-final-4
~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    PASS  ir           2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed, 1084 s
    figures: cell_area_um2=3979.2 power_mw=22.953 period_ns=1.25 setup_slack_ns=0.044171 hold_slack_ns=0.00928
    SIGNOFF PASS rop_blend: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Whole run on blend-final-3
~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 53 pin shapes on M5; VSS over its 54 pin shapes on M5
    PASS  slack        36 of 36 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed, 1084 s
    PASS  lvs          7 of 7 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 52 pins over; worst rebuffer183/A 0.3723 ns (at most 0.32)
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload: fails from seed2, seed3, ones: %Error: rop_tile_buffer.sv:153:
            Assertion failed in rop_slice_tb.dut.u_tile_buffer.single_writer
    figures: power_mw=22.955 period_ns=1.25 setup_slack_ns=0.039333 hold_slack_ns=0.009877
    SIGNOFF FAIL rop_blend (not signed off): 25 passed; failed: gatesim, electrical

Slack and electrical on blend-final-4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=1.25 setup_slack_ns=0.044171 hold_slack_ns=0.00928
    SIGNOFF PARTIAL rop_blend (not signed off): 2 passed
