Trial of release 2.0 at 1.111 ns
================================

The first build of both levels at 1.111 ns with the closure levers in, on
main's build folder at commit ae7db9f (``make signoff THREADS=8``, runs
``blend-trial-1`` and ``slice-trial-1``). It carries the 2.0 budgets, the closure margin of 20 ps from
the clock tree on, the kill and retire port registers in the west strip and
the 20 ps coupling hold margin on the color queues' write data. The
synthesis of both levels and every later stage are timed at SS in
functional mode with clock gates, 5% OCV and the 40 ps uncertainty; scan
flops come in at the floorplan, so the synthesis rows time plain flops.
Stage figures come from ``make report-stage-paths`` and ``make
report-vt-stages`` on this build. Placement and global-route figures use
the flow's estimates, and the final ones its extraction.

Before it, the route-stage repair was tried four ways on one placement of
the partition (runs ``lever1-base``, ``lever1-margin``, ``lever1-sizedown``
and ``lever1-novt``, each a copy of the build redone from the clock tree at
four threads). Aimed at 0 ps, repair moved 2,082 cells to a slower Vt at the
clock tree and left operand select at +3.5 ps after global routing. Keeping
repair from sizing down moved even more cells to a slower Vt (2,732).
Forbidding Vt changes stopped the moves but left operand select at +2.1
ps. Aiming at 20 ps kept every pipeline group at +22.7 ps or more, and the
flow takes that margin.

===================== ============ ============ ================= ==============
repair from the tree  to slower    to faster    operand select,   weakest group,
                      Vt at tree   Vt at tree   after routing     final
===================== ============ ============ ================= ==============
aimed at 0 (1.4)      2,082        1,084        +3.5 ps           +9.6 ps
no size-down          2,732        387          +4.2 ps           not run
no Vt change          6            1            +2.1 ps           not run
aimed at 20 ps        1,401        1,569        +22.7 ps          +23.8 ps
===================== ============ ============ ================= ==============

At routing, the cells that changed only their Vt went from 384 slower and
1,440 faster (aimed at 0) to 990 slower and 1,158 faster (aimed at 20 ps).
More cells move, but none below the 20 ps target.

Partition
---------

Worst setup slack of each group, in ps:

================== ======= ======= ======= ======= =======
group              synth   place   cts     route   final
================== ======= ======= ======= ======= =======
FMA stage 1        135.4   73.6    39.4    26.3    31.7
FMA stage 2        106.6   74.8    42.8    29.0    33.4
FMA stage 3        145.9   58.9    80.5    123.3   122.0
post-operation     114.4   99.4    42.8    70.0    74.0
operand select     66.1    61.1    42.2    22.7    23.8
scheduler          142.8   77.6    95.9    135.9   146.5
microcode fetch    802.7   649.5   643.1   632.1   658.2
register-file read 66.1    66.9    42.4    23.4    23.8
worst, any path    66.1    47.0    -4.6    1.6     5.5
================== ======= ======= ======= ======= =======

The worst path after placement is a port path: ``scan_out[3]`` at
placement, ``tile_wr_data`` from the clock tree on. At sign-off the worst
is ``tile_rd_data[42]`` at +6.6 ps, behind three hold buffers that the
input's 0 ps minimum asks for.

================== ======= ========= ========== ========== ==================================
stage              cells   SLVT      to slower  to faster  area (um2, with macros), utilization
================== ======= ========= ========== ========== ==================================
synth              25,141  20.3%     -          -          4,674 (cells only)
floorplan          25,657  19.9%     0          0          5,116, 54%
global placement   27,437  21.4%     2,046      2,920      5,276, 56%
placement          27,874  20.4%     1,440      1,200      5,331, 57%
clock tree         29,152  18.4%     1,401      1,569      5,448, 58%
routing            29,702  18.5%     990        1,158      5,496, 59%
final              29,702  18.5%     0          0          5,496, 59%
================== ======= ========= ========== ========== ==================================

Top
---

================== ======= ======= ======= ======= =======
group              synth   place   cts     route   final
================== ======= ======= ======= ======= =======
kill table         64.4    95.1    11.4    15.5    22.9
retire             258.7   138.6   107.1   142.8   183.2
ingress            324.5   142.8   90.2    146.9   155.6
dispatch           61.2    116.8   115.3   105.1   146.5
resolve            284.4   168.4   114.2   140.4   177.9
kill inputs        231.7   185.6   11.4    15.5    22.9
retire outputs     147.9   153.2   69.0    67.4    77.0
fragment inputs    324.5   142.8   86.7    84.9    119.6
resolve outputs    408.8   145.9   94.3    138.0   160.0
================== ======= ======= ======= ======= =======

The synthesized top's worst path (-3,784.6 ps) ends at the tile banks' mask
pins through one unbuffered gate that drives them all, which placement
buffers. From placement on the top's worst path is a kill input.

The kill inputs' paths are short by design now: pin, the input buffer, hold
buffers and the register. What is left of the 261 ps goes to the clock,
because the strip registers sit on an early branch of the tree, and to the
hold buffers. In sign-off, ``kill_mask[6]`` arrives 114 ps after the pin
through five hold buffers and its register is clocked 74 ps before the
reference register, for +15.5 ps (1.4: the same ports about -24 to -39 ps
at 1.111 ns with the registers in the spine).

================== ======= ========= ========== ========== ==================================
stage              cells   SLVT      to slower  to faster  area (um2, with macros), utilization
================== ======= ========= ========== ========== ==================================
synth              14,197  1.4%      -          -          5,375 (cells only)
floorplan          14,941  1.4%      0          0          45,193, 88%
global placement   14,941  1.4%      0          0          45,193, 88%
placement          19,938  6.6%      70         1,204      45,631, 89%
clock tree         21,176  2.0%      1,188      167        45,767, 89%
routing            21,998  7.5%      76         933        45,837, 89%
final              21,998  7.5%      0          0          45,837, 89%
================== ======= ========= ========== ========== ==================================

The top's area includes the four partitions, which is why its utilization
reads 88 to 89%. At the clock tree stage the top's moves to a slower Vt
come mostly from hold repair, which now pads the color queues' write data
20 ps further, and routing takes them back where setup needs it.

Sign-off
--------

SS setup and FF hold in sign-off, functional mode:

==================== ============ ============ ============
level                setup        hold         power
==================== ============ ============ ============
partition            +6.6 ps      +7.5 ps      14.00 mW
top                  +15.5 ps     +5.7 ps      see below
==================== ============ ============ ============

The partition's sign-off failed only the record check, because
``runs/signoff.csv`` still holds release 1.4's figures (1.25 ns, 12.29 mW,
24,603 cells). The top's failed the record check and the levels check,
which fails while the partition's own verdict is a fail. The top drew
119.57 mW on the workload. Nothing in this run was recorded. Every own check
passed but the coupling bound: flat timing in both modes, clocks (insertion
494.7 ps, skew 65.3 ps at SS), SRAM slew (124.9 ps), budgets, Vt, hold
buffers, congestion, the 22 scan chains, four-state and the floorplan
check with the 25 port registers held.

Coupling bound
--------------

The first 1.111 ns build without these levers (run ``v2-signoff-0``, the
budgets of 3d060cf) had 45 endpoints under 0 with the coupling left out
for hold, all of them color-queue write-data pins, worst -5.6 ps
(``coupling-v2-0``). The trial's 20 ps margin on those pins cleared them,
and the bound then found one fragment input, ``frag_data[38]`` at -2.1 ps
(``coupling-3``), whose coupling took 38.6 ps of its 36.5 ps::

    nominal    bound    shift  startpoint -> endpoint
       36.5     -2.1    -38.6  frag_data[38] -> u_ingress.port_data[38]$_DFF_P_/D
        7.5      0.1     -7.4  u_ingress.port_data[74]$_DFF_P_/QN -> u_color_queue.g_slot[40].slot_pos[0]$_DFF_P_/SI

With the fragment registers' inputs added, the next top build ended at
-1.6 ps on a scan hop from ``u_ingress.port_data[102]``, a net of the same
bus. The margin now covers every path into the ingress registers and every
path out of them. That build (the top redone from the floorplan, with
sign-off's ``--only slack,electrical``) passed the bound in both modes::

    COUPLING BOUND func FF hold: nominal 7.4 ps, factor 0 3.8 ps, late 2 and early 0 -55.7 ps
    COUPLING HOLD PASS (at least 0 at every endpoint at FF)

It cost the top's hold buffers 2.95% to 4.51% of cell area, and its setup
at SS fell to +2.9 ps on ``kill_tag[3]``. On the flow's extraction the kill
inputs carry 38.6 ps of hold slack at FF behind eight hold buffers, 18 ps
more than the 20 ps input margin asks for, because the strip registers are
clocked 24 ps after the reference register at FF and 74 ps before it at SS.
