Closing rebuild and sign-off of release 1.3
===========================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit 174759c, with an empty build folder, an empty home folder and the
locked files beside the clone, so that sign-off's lock check compared them.
It built both levels of release 1.3 to GDS (the write disable in the RTL,
the 227 ps transition limit in both modes and spare cells at both levels),
signed them off and ran every own check on the final slice. It took 31
minutes 29 seconds on the 15-core machine and exited 0. ``runs/signoff.csv``
took the new figures of both levels, and ``doc/clock_latency.rst`` comes
from this run.

::

    SIGNOFF PASS rop_blend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=24603 ... cell_area_um2=4129.2 ... power_mw=12.294 period_ns=1.25 setup_slack_ns=0.024306 hold_slack_ns=0.009299
    PASS  electrical   13 of 13 items passed, 107 s
    SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=14176 ... cell_area_um2=3212.4 ... power_mw=105.67 period_ns=1.25 setup_slack_ns=0.10515 hold_slack_ns=0.006821
    own checks failed: none

Sign-off's electrical check now holds every pin to the constraints' limit
(``slew/func/SS pass 0 pins over; worst rebuffer5822/A 0.1578 ns (at most
0.227)`` at the top, 0.1654 ns in the partition). A trial of the same
commit's flow in the working tree (``signoff-trial-13``) gave the same
figures to the last digit.

Before and after
----------------

Release 1.2 is ``clean-4``: the partition of 1.1 and the 1.1 top with the
ECO. Its placement figures are those of the 1.1 top, before the ECO added
its 57 buffers in free rows. Cells are counted without the spares, which
are given on their own line.

=============================================== ======================= =======================
figure                                          1.2 (``clean-4``)       1.3 (``clean-5``)
=============================================== ======================= =======================
cells synthesized, partition and top            24,619 and 14,107       24,603 and 14,176
cells placed and routed, partition and top      28,017 and 19,643       28,665 and 20,269
spare cells, partition and top                  none                    516 and 744
repair buffers at placement, partition and top  1,042 and 1,949         1,608 and 3,322
placed utilization, partition                   54.8%                   55.4%, 56.0% with spares
placed utilization, top                         50.8%                   51.8%, 52.6% with spares
setup at SS, partition, top and flat            +35.1, +117.4, +40.4 ps +24.3, +105.2, +24.1 ps
hold at FF, partition, top and flat             +8.1, +6.7, +7.3 ps     +9.3, +6.8, +6.8 ps
hold buffers, partition, top and slice          2.34, 2.00, 2.29%       2.40, 1.97, 2.33%
SLVT cells, partition, top and slice            11.7, 3.5, 10.5%        8.0, 1.0, 6.9%
power on the workload, partition and slice      12.09 and 104.66 mW     12.29 and 105.67 mW
static drop, partition and top, worst rail      0.13% and 0.93%         0.16% and 0.95%
insertion delay at SS and FF                    458.5 and 266.8 ps      497.6 and 279.5 ps
skew at SS and FF                               45.0 and 30.3 ps        65.2 and 43.2 ps
tile-bank clock pins before partitions' mean    23 to 29 ps (SS)        32 to 42 ps (SS)
worst SRAM input slew at SS                     299.2 ps                134.9 ps
scan chains, partition and top                  1,083 to 1,084; 663-669 1,093 to 1,095; 674
=============================================== ======================= =======================

Repair buffers are the ``rebuffer`` and ``load_slew`` cells of the placement
stage (``make cell-origins``). At the top the slew repair's own buffers
(``load_slew``) went from 961 to 1,696, so most of the 1,373 more buffers
are the price of holding every net to 227 ps in place of 320 ps. Setup
repair added the rest, in the partition all of it (1,041 to 1,608
``rebuffer`` cells). The top's utilization rose by one point with them,
which is why it now passes the floorplan check's band on functional cells
alone.

The partition lost 10.8 ps of setup at SS and the flat slice 16.3 ps, both
still positive. We did not trace the cause. The skew grew by 20 ps because
the top's west port registers (``u_ingress.port_data``) are clocked later
(466.8 ps against 434.5 ps for the top's mean) while the earliest partition
flop stays at 402.8 ps. Both are inside the specification's 600 ps and
100 ps.

SRAM input slew
---------------

The worst slew at SS of every SRAM input of the slice by group and pin
kind, on sign-off's parasitics of both levels flat (``make
check-sram-slew``):

============== ================== ===== ============ ============
group          kind               pins  1.2 (ps)     1.3 (ps)
============== ================== ===== ============ ============
tile banks     data               512   299.2        120.9
tile banks     address and enable 128   235.6        106.3
tile banks     mask               512   140.2        95.5
tile banks     clock              16    28.4         28.0
color queues   data               256   174.1        125.3
color queues   address and enable 56    168.6        120.5
color queues   mask               256   0.9          1.0
color queues   clock              8     27.2         27.5
register files data               512   158.9        134.9
register files address and enable 128   137.9        104.1
register files mask               512   0.6          0.7
register files clock              16    28.1         28.1
microcode      data               256   126.2        104.2
microcode      address and enable 40    109.3        94.4
microcode      clock              4     28.1         27.9
============== ================== ===== ============ ============

In 1.2 two groups were over 227 ps: the tile banks' data pins and one
tile-bank write address. The mask pins of the color queues and register
files are tied high. The 44 clock pins sit behind their pin buffers at
about 28 ps and did not change.

The tile-bank writes carry the most buffers, so their setup was measured
before and after (``make check-flat``, func mode at SS, the worst tile write
of each partition):

=========== ================== ==================
partition   1.2 (``clean-4``)  1.3 (``clean-5``)
=========== ================== ==================
u_blend_sw  +304.8 ps          +287.3 ps
u_blend_nw  +292.1 ps          +256.1 ps
u_blend_ne  +265.6 ps          +255.4 ps
u_blend_se  +236.9 ps          +257.0 ps
=========== ================== ==================

The worst tile write moved from +236.9 to +255.4 ps, so the limit cost the
tile writes no setup. We did not trace which change gave the gain.

Spares
------

The floorplan check on the placed DEFs of ``clean-5``:

::

    PASS  utilization    55.4% functional cells (judged), 56.0% with spares (3938 um2 cells, 60.2 um2 spares, 1264 um2 SRAMs, 9389 um2 own core), target 54 +/- 3
    PASS  spare_clusters 43 clusters (30 to 45), 516 cells, 60.2 um2, every cluster complete
    PASS  spare_reach    worst 15.7 um to a cluster centre at (11.0, 73.04), nearest c29, limit 25 um (29720 row points at 1 um)
    PASS  spare_nets     903 inputs tied, 43 flop outputs on a scan path, other outputs open
    PASS  utilization    51.8% functional cells (judged), 52.6% with spares (3085 um2 cells, 86.8 um2 spares, 3183 um2 SRAMs, 12094 um2 own core), target 54 +/- 3
    PASS  scan_chains    6 own chains of 674, 674, 674, 674, 674, 674 flops (at most 1100)
    PASS  spare_clusters 62 clusters (45 to 65), 744 cells, 86.8 um2, every cluster complete
    PASS  spare_reach    worst 14.9 um to a cluster centre at (132.1, 100.58), nearest c30, limit 25 um (28066 row points at 1 um)
    PASS  spare_nets     1302 inputs tied, 62 flop outputs on a scan path, other outputs open

The spare flops took the partition's chains from 1,083 and 1,084 to 1,093
and 1,095 flops, and the top's from 663 to 669 to 674. ``make check-scan``
shifted through all 22 chains of the final netlists, spares included. The
equivalence and RTL checks, the four-state check and the clock checks ran
with the spares in and passed.

What was not run or did not pass
--------------------------------

The DRC draws with seeds 2 and 3, the hand-off and the release runs came
after this run, in the same clone, and are recorded in ``runs/runs.csv``
and the README. ``make handoff-check`` failed on one port in ``handoff-5``
(``scan_in[0]`` in shift mode, the functional model 7.4 ps pessimistic) and
passed in ``handoff-6``, once the hand-off held a model for each mode. No
crosstalk analysis was run.
