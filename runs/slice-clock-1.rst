Spine SRAM clock taps
=====================

The specification puts the tile SRAMs' clock pins no later than the
partitions' mean flop arrival, since every bank talks to all four
partitions. On ``clean-1`` three banks missed it. The clock step gave each
SRAM a BUFx12 beside its pins and hung it on the tree net within 80 um
whose arrival best matched the target, but near the north-east bank no net
arrived early enough, and the estimate of such a long hop came out 20 to
30 ps short after extraction.

The spine's twelve SRAMs now hang on two taps, north and south of the die's
middle (``flow/cts.tcl``). Each tap is a BUFx12 at the centre of its six
SRAM buffers. It takes the latest net of the ungated tree, from any level
and up to 120 um away, that still lands its SRAMs before the target, and
BUFx4 steps in front of it bring the group up to the target. A step that
would land further past the target than the group was short of it is taken
back. The partitions' own SRAMs keep the old scheme.

The trial ``slice-clock-1`` ran without the take-back, and its one step
overshot by 15 ps. The integrated runs have it: both taps sit on the same
leaf net behind one BUFx4, aimed at 377.3 ps, and the log reads::

    clock tree: SRAM tap north (6 SRAMs) on clknet_leaf_2_clk, 221.5 ps there, behind 1 buffers: SRAMs at 381.2 to 384.0 ps, aiming at 377.3 ps
    clock tree: SRAM tap south (6 SRAMs) on clknet_leaf_2_clk, 221.5 ps there, behind 1 buffers: SRAMs at 373.9 to 375.6 ps, aiming at 377.3 ps

Arrivals below are the middle of the early and late arrival at each SRAM's
read clock pin, and the mean over all partition flops, in flat sessions of
both final netlists with the flow's own extraction (``make check-clocks``
and ``make check-flat`` with the ``FLAT_*`` inputs pointed at the build).
The tile read setup at SS and the tile write hold at FF are the worst over
the four partitions.

=============================== ============= ================= =================
figure                          ``clean-1``   ``slice-clock-1`` ``slice-final-6``
=============================== ============= ================= =================
partition mean, SS (ps)         406.2         408.3             412.9
SRAMs, SS (ps)                  346.9 - 437.6 395.9 - 399.6     386.6 - 392.8
bank 3_high, SS (ps)            437.6         397.5             391.8
partition mean, FF (ps)         236.7         237.9             240.5
SRAMs, FF (ps)                  200.8 - 251.8 232.2 - 236.1     216.9 - 223.9
skew, SS and FF (ps)            84.0, 51.7    42.5, 27.8        59.4, 39.0
tile reads, setup at SS (ps)    +280.9        +224.6            +301.5
tile writes, hold at FF (ps)    +106.2        +92.0             +107.2
flat setup SS, hold FF (ps)     +25.8, +8.6   +24.3, +3.6       +25.8, +8.6
=============================== ============= ================= =================

All twelve SRAMs of ``slice-final-6`` are clocked 20 to 26 ps before the
partitions' mean at SS and 17 to 24 ps before it at FF, within 6 ps of each
other. On the late arrival alone, the north banks reach 3 ps past the
partitions' mean at SS. ``slice-final-6`` also carries the repair settings
of ``runs/slice-cells-1.rst``, so its tile paths differ from the trial's by
more than the clock.

Not checked here: sign-off's own figures, which the closing run
(``clean-2``) gives on sign-off's extraction.
