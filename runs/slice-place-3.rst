Top die after the first placements
==================================

The first synthesis of ``rop_slice`` gave 14,110 cells of its own with 3,943
registers and 5,339.6 um2, of which 3,184 um2 are the twelve SRAMs (run
``slice-synth-1``, on RTL that was not yet committed). The estimate was 14,000
cells. With the scan swap that is about 2,440 um2 of standard cells.

The die follows from the partition and the rules of the floorplan. Two
partitions and the channel set the core height, 1.5:1 sets the width, and the
spine, the west strip and the channels are what is left for the top. So the
top's own area, and with it the top's utilization, moves with the channel
height and the partition's shape.

================ ============= ============ =========== ============ =============
run              die (um)      channel (um) spine (um)  utilization  worst slack
================ ============= ============ =========== ============ =============
slice-place-1    277.02x184.68 9.67         40.1        63.4%        +117.3 ps
slice-place-2    277.02x184.68 9.67         40.1        62.2%        +85.0 ps
slice-place-3    280.26x186.84 11.88        45.5        53.4%        +117.4 ps
================ ============= ============ =========== ============ =============

Cause
-----

The first die was sized from the synthesized area, and the placed top came out
at 3,439 um2 of cells against 2,440. Timing-driven global placement had put in
7,483 buffers, 1,221 of them on ``frag_data`` alone (4.2 a bit)::

    frag_data[100] -> rebuffer600 (BUFx16f) -> load_slew10267 -> load_slew10268
                   -> rebuffer6495 -> rebuffer598 -> rebuffer599 -> u_ingress.port_data[100]
    slack 282.1 ps

The last three are BUFx2 cells in a row on 0.7 fF each, on a path with 282 ps
to spare. Without timing-driven global placement (``slice-place-2``) the
repair step still adds about 6,000 buffers, because the top's cells stand in
long thin regions (the strip, the channels and the spine's lanes) and its
wires are long. So the buffers are mostly the floorplan's, and the top needs
more room than its netlist suggests.

Fix
---

Global placement at the top is routability-driven only, which saves about
120 um2 of buffers, and the die grows within the rules. The channel goes to
11.88 um (44 rows, under the 12 um limit) and the partition is narrowed to
113.616 um, which keeps it near 54% (``blend-place-1``). The die is
280.26 x 186.84 um, the top's own area 12,094 um2, and the spine 45.5 um wide.

A lower placement density was tried on the new die to ease the middle band,
which is the tightest area after global routing. It did the opposite:

================ ======= ============ ================== ===============
run              density worst slack  tracks used        die over 100%
================ ======= ============ ================== ===============
slice-place-3b   0.62    +74.0 ps     15.97%             4.9%
slice-place-4    0.45    +32.2 ps     18.07%             5.7%
================ ======= ============ ================== ===============

This pair ran at commit 947212f, on later RTL than the first table, whose runs
were made on RTL and flow files still being written. The density stays at
0.62.

Result
------

Run ``slice-place-5`` at commit 2bda815, from a clean checkout, with the
partition's views from ``blend-place-1``:

================================ ==============
figure                           value
================================ ==============
cells after synthesis            14,090
flops (all scan)                 3,976
cells after placement            20,548
SLVT share after placement       0.4%
utilization of own area          53.5%
worst setup slack, SS            +105.6 ps
total negative slack             0
global routing overflow          0
die area over 100% of routing    4.6%
scan chains                      6 of 661 to 663 flops
================================ ==============

The slack is an estimate: the partitions are timed by their placed, ideal-clock
models, and the SRAMs by typical-only Liberty with 10% derate. The worst paths
are the partitions' scan outputs to the top's ports (+105.6 ps, a port budget
of half a cycle) and then::

    +130.0 ps  u_reset.retire_restart -> retire_restart                  6 cells
    +132.4 ps  u_dispatch.head_ptr[4] -> u_kill_table.head_mask_q[5]     18 cells
    +151.5 ps  u_kill_table.kill_tag_q[1] -> u_dispatch.bank_read_valid[3]  21 cells

Not checked: flat timing across the partition boundary, hold, the clock tree
and detailed routing. The middle band of the spine is 119% full for detailed
routing at its tightest spot, and 4.6% of the die is over 100%, which the
router will have to show it can take.
