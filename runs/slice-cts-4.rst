Top clock tree and the SRAM clock pins
======================================

The top's tree is built from the ``clk`` port with the partitions' clock pins
as sinks and the SRAM clock pins held back. The partitions' timing models
carry their own tree as ``min_clock_tree_path`` and ``max_clock_tree_path``
(203 and 262 ps at SS on the routed partition), and the tree builder takes
that off their branch, so the four partition pins come out at about 150 ps
and the partition flops land with the top's. Both levels use the same LVT
BUFx4, BUFx8 and BUFx12 cells, with clock wires estimated on M5.

What took four runs is the twelve SRAMs. Each clock pin loads 25 fF, and a
register file has two, so each SRAM gets a BUFx12 beside its pins. The
question is which tree net that buffer hangs on. The plan wants the tile
banks no later than the partitions' mean flop arrival, since each bank talks
to all four partitions and a late bank clock costs hold at its write pins.

Runs
----

All four ran on the placement of ``slice-place-5`` with the partition's views
of ``blend-final-1``. Arrivals are at SS, midway between early and late.

=========== ========================================================= ============== ==============
run         SRAM buffer hangs on                                      top flops mean SRAM clock pins
=========== ========================================================= ============== ==============
slice-cts-1 the net feeding the nearest leaf buffer                   413 ps         431 to 454 ps
slice-cts-2 one level further up                                      416 ps         398 to 495 ps
slice-cts-3 the tree net within 80 um whose arrival plus 60 ps and    421 ps         345 to 437 ps
            0.5 ps/um of wire comes nearest the flops' mean less 30
slice-cts-4 as slice-cts-3, then a second pass with each SRAM's own   416 ps         377 to 431 ps
            measured buffer delay
=========== ========================================================= ============== ==============

One level up (``slice-cts-2``) helped most banks by 25 to 35 ps, but the
grandparent of bank 1's nearest leaf is a net that runs far across the spine,
and bank 1 came out at 495 ps. So the level in the tree is the wrong handle,
and the arrival is the right one. A try between the second and third runs
counted a fixed 30 ps for the buffer within 30 um, which was half of what it
took (348.9 ps on the net gave 412.9 ps at bank 0 high), so ``slice-cts-3``
counts 60 ps and 0.5 ps/um. The second pass corrects each SRAM by its own
measured delay, which ranged from 33 to 67 ps. The same code runs in the partition with no lead.

The first partition sign-off (``blend-signoff-1``) showed that candidates
must come from the ungated part of the tree, and from ``slice-cts-4`` on they
do. Hold buffers after the tree fell from 1,292 in ``slice-cts-1`` to 621 in
``slice-cts-4``.

Result
------

``slice-final-1`` at commit 6711414, from synthesis, with the partition of
``blend-final-2``. The partition's flops are its pin arrival plus its own
latency (217.8 to 255.6 ps at SS, 127.6 to 147.9 ps at FF, from that run).

====================================== ================= =================
figure                                 SS                FF
====================================== ================= =================
partition clock pins                   146.6 to 147.5 ps 91.0 to 91.8 ps
partition flops                        364.8 to 402.6 ps 218.6 to 239.6 ps
top flops (mean)                       391.6 to 449.8 ps 226.7 to 256.2 ps
                                       (416.9 ps)        (238.7 ps)
tile bank SRAMs                        359.7 to 405.2 ps 207.4 to 233.5 ps
color queue SRAMs                      389.0 to 403.9 ps 227.5 to 232.1 ps
largest insertion delay                449.8 ps          256.2 ps
largest partition flop to top sink     85.0 ps           37.6 ps
====================================== ================= =================

Both targets hold by these figures: 600 ps of insertion and 100 ps between
any partition flop and any top flop or SRAM. They are the flow's own, per
level, and rest on the SRAMs' typical-only Liberty, so they are estimates.
The flat measurement across both levels on sign-off's extracted netlists
(``checks/clock_report.tcl``) has not been run on these layouts yet. Three
tile banks (1 high, 2 high and 3 high, 390 to 405 ps) still land after the
partitions' mean flop arrival of 381.6 ps, by up to 24 ps.
