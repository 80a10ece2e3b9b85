Trial of the compact outline at 1.111 ns
========================================

The first build of both compact levels with the 2.0 flow and its levers as
they stand, on main's build folder at the uncommitted state that became
commit 432af7a (``make LEVEL=rop_blend OUTLINE=compact cts``, ``make
congestion``, then ``finish views``; the same for ``rop_slice``). The
partition's placement density went from 0.62 to 0.72 for its 66%, and the
SRAMs stand as the specification's section Release 2.1 places them. The
synthesized netlists are 2.0's. Stage figures come from ``make
report-stage-paths`` and ``make report-vt-stages`` on this build, global
routing from ``make congestion`` on the placed levels, and the final
figures from the flow's extraction. The 2.0 figures are ``trial20-1``'s
and, for congestion, ``make congestion`` on ``rebuild21-1``.

The partition took 55 seconds to the clock tree and 86 seconds more to its
views, the top 4.5 and 6.7 minutes.

Global routing
--------------

Both levels routed globally with no overflow, so detailed routing went on.

============================== ============== ============== ============== ==============
after placement                partition 2.0  compact        top 2.0        compact
============================== ============== ============== ============== ==============
overflow                       0              0              0              0
routing resources used         25.6%          29.6%          16.8%          18.0%
die above 100% of what the     2.2%           3.9%           4.1%           5.1%
detailed router can fill
tightest area                  (33.1, 47.9)   (42.2, 33.1)   (134.5, 120.8) (126.5, 109.4)
                               117%           118%           118%           117%
============================== ============== ============== ============== ==============

The compact partition's hot spot lies just below the microcode RAM's south
east corner, where the register reads of the north copy come down the
strip beside the RAM and meet operand select
(``doc/images/congestion_rop_blend_compact.png``). The top's lies at the
top of the spine's middle band, which is a quarter lower than in 2.0.

Partition
---------

Worst setup slack of each group, in ps, at SS:

================== ======= ======= ======= ======= ======= ============
group              synth   place   cts     route   final   2.0 final
================== ======= ======= ======= ======= ======= ============
FMA stage 1        135.4   47.3    41.6    25.8    32.5    31.7
FMA stage 2        106.6   47.8    48.6    41.0    53.5    33.4
FMA stage 3        145.9   150.9   88.4    100.3   102.4   122.0
post-operation     114.4   53.8    45.1    -19.7   42.5    74.0
operand select     66.1    41.9    43.9    24.3    22.6    23.8
scheduler          142.8   117.2   91.1    123.9   125.7   146.5
microcode fetch    802.7   767.8   746.5   751.2   759.3   658.2
register-file read 66.1    48.4    50.4    24.7    32.1    23.8
worst, any path    66.1    41.9    8.0     -19.7   7.3     5.5
================== ======= ======= ======= ======= ======= ============

The route column times the routed partition on its global-route estimate.
It read -19.7 ps on one post-operation path
(``g_lane[1].u_fma.stage3_value[0]`` to ``post_result[24]``), within the
20 ps that the plan allows before detailed routing, and the extraction
gave +42.5 ps on that group. The worst final path is the port path to
``tile_wr_valid``.

================== ======= ======= ========== ========== ===========================
stage              cells   SLVT    to slower  to faster  area (um2, with macros),
                                                         utilization
================== ======= ======= ========== ========== ===========================
synth              25,141  20.3%   -          -          4,674 (cells only)
floorplan          25,609  19.9%   0          0          5,107, 64%
global placement   27,299  19.0%   2,420      2,445      5,256, 66%
placement          27,881  15.5%   2,054      1,204      5,319, 67%
clock tree         29,665  21.1%   806        3,658      5,476, 69%
routing            30,159  19.8%   964        847        5,513, 69%
final              30,159  19.8%   0          0          5,513, 69%
================== ======= ======= ========== ========== ===========================

SLVT stays under the plan's 25% at every stage. On the placed partition the
floorplan check gives 66.1% functional cells and SRAMs against the compact
band of 66 +/- 3%, and 66.8% with the spares, in 39 spare clusters.

Top
---

================== ======= ======= ======= ======= ======= ============
group              synth   place   cts     route   final   2.0 final
================== ======= ======= ======= ======= ======= ============
kill table         64.4    118.0   -9.4    -18.6   -10.2   22.9
retire             258.7   230.4   132.9   144.4   182.0   183.2
ingress            324.5   176.3   83.6    75.8    88.1    155.6
dispatch           61.2    128.2   94.4    64.3    144.2   146.5
resolve            284.4   176.4   104.0   140.9   164.1   177.9
kill inputs        231.7   185.6   -9.4    -18.6   -10.2   22.9
retire outputs     147.9   166.2   56.9    109.5   121.4   77.0
fragment inputs    324.5   176.3   79.8    41.2    83.9    119.6
resolve outputs    408.8   154.8   117.6   156.5   152.3   160.0
================== ======= ======= ======= ======= ======= ============

The kill inputs read short here because the stage report counts them from
its own choice of the mean clock arrival. The flow's repair and sign-off
count them from the register that the budgets name (the flow's final
report read +9.7 ps, and sign-off +9.2 ps on ``kill_tag[5]``), as in 2.0,
whose ``trial20-1`` gave +22.9 ps here before the hold trim. The fragment
inputs lose about 36 ps against 2.0 at the end; they keep more than the
20 ps closure margin.

================== ======= ======= ========== ========== ===========================
stage              cells   SLVT    to slower  to faster  area (um2, with macros),
                                                         utilization
================== ======= ======= ========== ========== ===========================
synth              14,197  1.4%    -          -          5,375 (cells only)
floorplan          14,857  1.4%    0          0          39,332, 87%
global placement   14,857  1.4%    0          0          39,332, 87%
placement          19,655  4.3%    92         662        39,752, 88%
clock tree         22,009  1.8%    484        201        39,967, 89%
routing            22,724  6.6%    40         1,012      40,027, 89%
final              22,724  6.6%    0          0          40,027, 89%
================== ======= ======= ========== ========== ===========================

The floorplan check gives 54.1% of the top's own area (54.8% with spares,
55 clusters) and the outline 262.44 x 174.96 um at 1.5000:1 with an
11.880 um channel and the 45.468 um spine.

Sign-off and own checks
-----------------------

Sign-off ran on these layouts at six threads, the partition in 20 minutes
(``blend-compact-1``) and the top in 37 (``slice-compact-1``)::

    SIGNOFF FAIL rop_blend_compact (not signed off): 28 passed; failed: record
    SIGNOFF FAIL rop_slice_compact (not signed off): 28 passed; failed: levels, record

Only the record check failed, because ``runs/signoff.csv`` had no row for
the new levels, and the top's levels check failed because the partition's
report said FAIL for that reason. ``make OUTLINE=compact own-checks`` then
passed every own check on the compact slice (``own21-1``, 5 minutes).

==================================== ================= =================
figure                               2.0 (``clean-8``) compact (first trial)
==================================== ================= =================
partition setup at SS                +6.6 ps           +29.9 ps
partition hold at FF                 +7.5 ps           +8.1 ps
top setup at SS                      +14.4 ps          +9.2 ps
top hold at FF                       +8.3 ps           +7.2 ps
flat setup at SS, func               +28.9 ps          +15.4 ps
flat hold at FF, func                +7.4 ps           +7.2 ps
coupling bound, hold at FF           +3.8 ps           +2.0 ps
coupling bound, setup at SS          -22.6 ps          -54.8 ps
insertion delay at SS and FF         492.5, 283.2 ps   554.3, 317.5 ps
skew at SS and FF                    64.8, 49.3 ps     57.4, 40.4 ps
worst SRAM input slew                124.9 ps          113.4 ps
power, partition and slice           14.00, 119.68 mW  13.96, 119.51 mW
static drop, partition and top       0.14%, 1.08%      0.112%, 1.25%
hold buffers, top                    4.47%             5.13%
die area, partition and top          9,816, 52,364 um2 8,355, 45,917 um2
==================================== ================= =================

The insertion delay grows by about 60 ps and keeps 46 ps to the 600 ps
limit. We did not trace the cause. The coupling setup bound is an
analysis, not a target, and it was not traced either.
