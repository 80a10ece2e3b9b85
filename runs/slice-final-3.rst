Partition flops against the top's
=================================

``slice-final-1`` met both clock targets (``slice-cts-4``), but the next top,
``slice-final-2``, rebuilt from the floorplan on the partition of
``blend-final-3``, did not::

    slow flops 3976: min 430.2 mean 476.8 max 515.1 ps
    slow u_blend_ne/clk: 184.9 ps

With the partition's own latency of 225.0 to 261.6 ps at SS its flops landed
at 407 to 447 ps, so the earliest partition flop and the latest top flop were
108 ps apart, against 100.

Cause
-----

The tree builder balances a partition by its model's clock tree latency, and
in every top run so far that left the partition's flops early: by 45.5 to
50.6 ps against the top's mean in ``slice-cts-5``, where the flow measured it
before changing anything. The top's own flops spread over 85 ps, so there was
no room left on the late side.

Fix
---

Two ways were tried on the placement of ``slice-final-2``:

=========== ============================================================ ============================
run         partition clock pins                                         worst partition to top sink
=========== ============================================================ ============================
slice-cts-5 taken off the tree like the SRAMs, hung on a later tree net  99 ps (pins at 210 and 277)
slice-cts-6 left to the builder, then BUFx4 steps at each pin until its  74 ps (pins at 228 to 231)
            flops' mean is within half a step of the top's
=========== ============================================================ ============================

Hanging the partitions like the SRAMs missed its target by up to 34 ps,
because the nets at the right arrival lie far from the partition pins. Taking
the partitions off the tree before it is built is worse still: the top's own
tree then comes out at 271 ps, too shallow for any partition to reach. The
buffer steps are local and their delay is measured after each one, so
``flow/cts.tcl`` now keeps the builder's branch and adds two BUFx4 at each pin
(``block_clock_buffer`` in the top's settings).

Result
------

``slice-final-3`` at commit dc12e75, with the partition of ``blend-final-4``.
Arrivals are midway between early and late, from the flow's extraction. The
partition's flops are its pin arrival plus its own latency from
``blend-final-4`` (225.9 to 264.0 ps at SS, 129.9 to 151.0 ps at FF).

====================================== ================= =================
figure                                 SS                FF
====================================== ================= =================
partition clock pins                   210.0 to 214.3 ps 120.1 to 124.2 ps
partition flops                        435.9 to 478.3 ps 250.0 to 275.2 ps
top flops (mean)                       414.9 to 486.7 ps 235.8 to 277.5 ps
                                       (447.2 ps)        (251.2 ps)
tile bank SRAMs                        402.1 to 468.8 ps 232.4 to 269.4 ps
color queue SRAMs                      402.7 to 416.0 ps 232.9 to 237.5 ps
largest insertion delay                486.7 ps          277.5 ps
largest partition flop to top sink     76.2 ps           42.8 ps
====================================== ================= =================

================================ ============== ============== ==============
figure                           slice-final-1  slice-final-2  slice-final-3
================================ ============== ============== ==============
setup slack, SS                  +99.8 ps       +58.0 ps       +110.0 ps
hold slack, FF                   +6.1 ps        +9.0 ps        +8.4 ps
router violations                0              0              0
hold buffers, share of cell area 3.32%          4.63%          4.20%
largest partition flop to sink   85.0 ps        108 ps         76.2 ps
================================ ============== ============== ==============

The correction takes the partition's latency as the middle of its model's
earliest and latest flop at the smallest slew (233 ps at SS), while its flops
average 248.6 ps, so the partitions now land about 13 ps after the top's mean
rather than on it. The slacks time the partitions by their models, and the SRAMs by typical-only
Liberty, so they are estimates. Tile banks 1 high and 3 high (468.8 and
461.8 ps) land up to 8 ps after the partitions' mean flop arrival of about
460 ps, and the others before it. The flat measurement on sign-off's netlists
(``make check-clocks``) is still to be run on this pair.
