Closing rebuild and sign-off of release 1.2
===========================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit 4c50bbc, with an empty build folder, an empty home folder and the
locked files beside the clone, so that sign-off's lock check compared them.
It rebuilt both levels of release 1.1 to GDS and signed them off, applied
the release 1.2 patch to a copy of the sources, synthesized it, ran the ECO
stage on the routed 1.1 top, signed off the ECO's configuration and ran
every own check on the ECO's slice. It took 40 minutes 25 seconds on a
15-core machine and exited 0. The rows of ``rop_slice-eco`` in
``runs/signoff.csv`` are new from this run, the rows of the two 1.1 levels
came out unchanged, and ``doc/clock_latency.rst`` now comes from the ECO's
slice.

::

    SIGNOFF PASS rop_blend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  frozen       7 of 7 items passed, 74 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=14107 ... power_mw=104.66 period_ns=1.25 setup_slack_ns=0.11743 hold_slack_ns=0.006717
    SIGNOFF PASS rop_slice-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    own checks failed: none

The 1.1 levels rebuilt to the figures of ``clean-3`` to the last digit, as in
``clean-3r``, so the ECO started from the layout that release 1.1 signed off.

The ECO
-------

The ECO stage's report (``build/rop_slice_eco/eco.rpt``)::

    start: 23341 cells, spine placed utilization 37.36%
    added: 72 cells of logic, 6 of them registers
    rewired: 512 pins, 512 of them taken off a tie cell
    scan: 6 registers after u_dispatch.g_partition\[0\].quad_tag\[2\]$_DFF_P_ on scan_enable_leaf_153_out
    cells added 129 (... SDFHx1 6, BUFx10 17, BUFx5 18, BUFx8 5, BUFx3 12, BUFx6f 4, BUFx2 1)
    cells moved 0, removed 0 (fill aside)
    nets rerouted 677
    spine placed utilization 37.36% before, 37.67% after
    router violations 0
    mask pins 512: worst slew 146.4 ps, worst net load 82.3 fF, setup 212.5 ps, hold 40.6 ps

Sign-off's frozen check compared the ECO's DEF with the rebuilt 1.1 DEF and
found no change of ports, pins, pin order, outline, placement or clock tree
beyond the six new registers that the configuration lists as added sinks.
Its figures: cells added 129, removed 0, resized 0, moved 0, nets rerouted
920. The ceiling that the specification derives is 150.

================================ ================== ================== ==================
figure                           1.1 top            1.2 top (ECO)      partition
================================ ================== ================== ==================
setup at SS (sign-off)           +118.9 ps          +117.4 ps          +35.1 ps
hold at FF (sign-off)            +6.7 ps            +6.7 ps            +8.1 ps
cells after synthesis            14,074             14,107             24,619
placed cells                     19,514             19,643             28,017
cell area                        3,024.5 um2        3,040.6 um2        4,019.8 um2
power on the workload (TT)       104.64 mW in all   104.66 mW in all   12.09 mW
static drop, worst rail          0.934%             0.934%             0.13%
mutants, all and control         27/30, 20/20       27/30, 20/20       30/30, 20/20
coverage, lines and branches     100%, 100%         100%, 100%         100%, 100%
================================ ================== ================== ==================

The ECO's mutant draw put one mutant into the new logic
(``u_write_mask.write_disable[3]`` stuck at 0), which ``+test=write_disable``
caught. Its three survivors are those of 1.1.

Own checks on the ECO's slice
-----------------------------

========================================= ==========================================
check                                     result
========================================= ==========================================
flat timing, functional and shift         setup +40.4 ps at SS, hold +7.3 ps at FF
insertion delay                           458.5 ps at SS, 266.8 ps at FF
skew, partition flop to top flop or SRAM  45.0 ps at SS, 30.3 ps at FF
partition port budgets                    met at SS and FF
SLVT share                                11.7% partition, 3.5% top, 10.5% slice
hold buffers                              2.34% partition, 2.00% top, 2.29% slice
scan shift                                22 chains, 1,148 edges, top chain 4 at 669
four-state reset                          passes on the patched RTL and both netlists
congestion over the partitions            0 overflow (placed 1.1 top, see below)
========================================= ==========================================

Flat timing covers every path of the ECO's netlist, the mask pins and the
clear gating among them. The clock checks count the six new registers
among the top's flops, and the scan shift runs through chain 4 with them in
it.

Not checked
-----------

The congestion check routes the placed 1.1 top globally, since the ECO has
no placement stage of its own. The mask-pin figures above are the ECO
stage's, on its own extraction. Sign-off's DRC sampled 111 of the top's 551
windows. The 1.1 tile-bank data pins, up to 308.8 ps of slew at SS against
the SRAM view's 227 ps, are left as they are (review row D16).
