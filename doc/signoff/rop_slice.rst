Sign-off of rop_slice
=====================

Excerpts of the sign-off reports of the routed top. The closing run of
release 1.1, ``clean-3``, was made by ``make signoff`` from a clean checkout
of commit c84445e (``runs/clean-3.rst``) and passed.

Whole run clean-3
-----------------

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 189 s
    PASS  electrical   13 of 13 items passed, 196 s
    PASS  slack        36 of 36 items passed, 198 s
    PASS  rtl          6 of 6 items passed, 487 s
    PASS  gatesim      24 of 24 items passed, 564 s
    PASS  clocks       10 of 10 items passed, 572 s
    PASS  power        3 of 3 items passed, 616 s
            note: each rop_blend counts with the 12.09 mW of its own run
    PASS  lvs          7 of 7 items passed, 677 s
    PASS  ir           2 of 2 items passed, 768 s
            note: static, with ideal supplies: VDD at the 192 points of power.sources; VSS at the 224 points of power.sources
    PASS  mutants      2 of 2 items passed, 1654 s
    PASS  drc          3 of 3 items passed, 1721 s
            note: the deck ran on 111 of the die's 551 windows; --seed draws others
            note: 178057 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_quad_rate_pct=100 bench_quad_latency_cycles=13 bench_cycles=3631 bench_rate_n2_pct=99.88 bench_rate_n3_pct=99.53 synth_cells=14074 die_area_um2=52364 core_area_um2=51360 cell_area_um2=3024.5 wire_length_um=3.6898e+05 power_mw=104.64 period_ns=1.25 setup_slack_ns=0.1189 hold_slack_ns=0.006704 timed_endpoints=20020 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The items behind the power, drop and slack checks, from the run's report
folder, which was copied aside before the release runs::

    power total 104.6 mW on the run test=workload, mode func, corner TT
    goals power_mw 104.64 (at most 130)
    ir drop/VDD 0.93357 % (at most 2), 6.53 mV at u_blend_se (222.522, 44.304)
    ir drop/VSS 0.88171 % (at most 2), 6.17 mV at u_color_queue.u_queue_0.u_macro (142.83, 159.504)
    slack setup/func/SS 0.1189 ns (at least 0), kill_tag[1] to u_kill_table.kill_tag_q[1]$_DFF_P_/D
    slack hold/func/FF 0.006704 ns (at least 0), u_ingress.port_data[186]$_DFF_P_/QN to u_color_queue.u_queue_2.u_macro/wdata_in[58]

Against ``clean-2`` the slice's power fell from 172.5 to 104.6 mW, and the
worst drop from 1.74% to 0.93% on VDD and from 1.54% to 0.88% on VSS. Hold
at FF reads +6.7 ps in place of +14.8 ps, because the top now repairs hold
to 10 ps like the partition (``runs/slice-hold-1.rst``).

From ``make check-clocks`` in the same run, on sign-off's netlists and
parasitics of both levels::

    insertion delay 458.3 ps (limit 600)
    skew between partition flops and top flops or SRAMs 45.0 ps (limit 100)
    tile-bank clock pins 384.0 to 390.2 ps, partitions' mean leaf arrival 413.2 ps
    CLOCK CHECK PASS SS
    insertion delay 266.8 ps (limit 600)
    skew between partition flops and top flops or SRAMs 30.3 ps (limit 100)
    tile-bank clock pins 220.9 to 224.2 ps, partitions' mean leaf arrival 240.2 ps
    CLOCK CHECK PASS FF

Two more DRC draws passed on this layout after ``clean-3``, with
``signoff run signoff/rop_slice.toml --only drc --seed N`` and an output
folder of their own: ``slice-drc-4`` (seed 2, 2,108 s) and ``slice-drc-5``
(seed 3, 2,068 s), each ``PASS  drc  3 of 3 items passed`` on 111 of the
die's 551 windows.

The draws with seeds 2 and 3 below ran on the layout of release 1.0.

Release 1.0
-----------

The excerpts below are of release 1.0. Its closing run, ``slice-signoff-5``,
was made by ``make signoff`` from a clean checkout of commit 7b87c97
(``clean-2``, ``runs/clean-2.rst``) and passed.

Whole run slice-signoff-5
~~~~~~~~~~~~~~~~~~~~~~~~~

::

    PASS  electrical   13 of 13 items passed, 258 s
    PASS  equiv        6 of 6 items passed, 260 s
    PASS  slack        36 of 36 items passed, 262 s
    PASS  rtl          6 of 6 items passed, 686 s
    PASS  clocks       10 of 10 items passed, 735 s
    PASS  gatesim      24 of 24 items passed, 759 s
    PASS  lvs          7 of 7 items passed, 914 s
    PASS  power        3 of 3 items passed, 1002 s
            note: each rop_blend counts with the 22.99 mW of its own run
    PASS  ir           2 of 2 items passed, 1232 s
            note: static, with ideal supplies: VDD at the 192 points of power.sources; VSS at the 224 points of power.sources
    PASS  mutants      2 of 2 items passed, 2101 s
    PASS  drc          3 of 3 items passed, 2710 s
            note: the deck ran on 111 of the die's 551 windows; --seed draws others
            note: 178869 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: synth_cells=14074 die_area_um2=52364 cell_area_um2=3148.5 power_mw=172.54 period_ns=1.25 setup_slack_ns=0.065693 hold_slack_ns=0.014778
    SIGNOFF PASS rop_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The items behind the power and drop checks::

    power total 172.5 mW on the run test=workload, mode func, corner TT
    ir drop/VDD 1.7356 % (at most 2), 12.1 mV at u_blend_se (222.522, 44.304)
    ir drop/VSS 1.5409 % (at most 2), 10.8 mV at u_blend_sw (63.808, 44.304)
    slack setup/func/SS 0.065693 ns (at least 0), kill_mask[3] to u_kill_table.kill_mask_q[3]$_DFF_P_/D
    slack hold/func/FF 0.014778 ns (at least 0), u_ingress.port_data[133]$_DFF_P_/QN to u_color_queue.u_queue_2.u_macro/wdata_in[5]

The first attempt of the closing run, ``clean-2a`` on the grid before M7
was made denser, failed only the drop on VDD::

    FAIL  ir           1 of 2 items passed, 642 s
            fail drop/VDD: 2.0181 % (at most 2), 14.1 mV at u_blend_se (222.522, 44.304)

Second DRC draw on the final layout, slice-drc-2b
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``slice-drc-2`` ran on the grid before the last change, so the seed-2 draw
was repeated on the final layout and passed::

    PASS  drc          3 of 3 items passed, 1872 s
            note: the deck ran on 111 of the die's 551 windows; --seed draws others

Third DRC draw slice-drc-3
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rop_slice.toml --only drc --seed 3`` on the same layout
passed::

    PASS  drc          3 of 3 items passed, 2471 s
            note: the deck ran on 111 of the die's 551 windows; --seed draws others
            note: 181329 markers lie in 14 rules that stock blocks break too, and are not judged

Whole run slice-signoff-4
~~~~~~~~~~~~~~~~~~~~~~~~~

::

    PASS  slack        36 of 36 items passed, 259 s
    PASS  clocks       10 of 10 items passed, 716 s
    PASS  lvs          7 of 7 items passed, 816 s
            note: traced to their pins, and not checked inside: rop_blend
    OPEN  power        0 of 1 items passed, 880 s
            error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
    OPEN  ir           0 of 1 items passed, 880 s
    PASS  gatesim      24 of 24 items passed, 893 s
    PASS  mutants      2 of 2 items passed, 1994 s
    PASS  drc          3 of 3 items passed, 2361 s
            note: the deck ran on 111 of the die's 551 windows; --seed draws others
            note: 118523 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    figures: synth_cells=14074 die_area_um2=52364 cell_area_um2=3811.2 period_ns=1.25 setup_slack_ns=0.10305 hold_slack_ns=0.008177
    SIGNOFF OPEN rop_slice (not signed off): 26 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

This run is the first on the top with M8 straps every 12.5 um, and DRC
passed on it. Power and drop stay open for the reason in
``signoff/pending``, and ``make check-ir`` stands in for the drop (1.73% on
VDD, 1.32% on VSS).

Second DRC draw slice-drc-2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rop_slice.toml --only drc --seed 2`` on the same layout
drew other windows of the die and passed::

    PASS  drc          3 of 3 items passed, 1941 s
            note: the deck ran on 111 of the die's 551 windows; --seed draws others

Whole run slice-signoff-3
~~~~~~~~~~~~~~~~~~~~~~~~~

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row rop_slice:drc: remove the row
            note: the deck ran on 111 of the die's 551 windows; --seed draws others
            note: 108072 markers lie in 13 rules that stock blocks break too, and are not judged
    OPEN  power        0 of 1 items passed
    OPEN  ir           0 of 1 items passed
    figures: synth_cells=14074 die_area_um2=52364 cell_area_um2=3877.2 period_ns=1.25 setup_slack_ns=0.1226 hold_slack_ns=0.008157
    SIGNOFF FAIL rop_slice (not signed off): 26 passed; failed: drc, record; open: power, ir

The drc and record failures were stale pending rows and were removed after
this run.

Whole run, stopped during drc
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      5 of 5 items passed
    FAIL  lvs          1 of 3 items passed
            fail gds/cells: 6 cells differ between the GDS and the database: u_blend_ne (rop_blend)
            is not at its place in the GDS, ...
    ERROR power        0 of 1 items passed
            error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
    ERROR ir           0 of 1 items passed

LVS and DRC on the corrected GDS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    PASS  lvs          7 of 7 items passed

Clocks across both levels in slice-signoff-1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make check-clocks`` on sign-off's netlists and parasitics of both
levels::

    insertion delay 514.6 ps (limit 600)
    skew between partition flops and top flops or SRAMs 73.4 ps (limit 100)
    CLOCK CHECK PASS SS
    insertion delay 294.0 ps (limit 600)
    skew between partition flops and top flops or SRAMs 42.1 ps (limit 100)
    CLOCK CHECK PASS FF
