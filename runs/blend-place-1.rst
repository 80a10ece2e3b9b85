Partition outline and first placement
=====================================

The first synthesis of ``rop_blend`` gave 24,602 cells with 4,437 registers and
4,639.4 um2 of area, of which 1,264 um2 are the three SRAMs (run
``blend-synth-1``, made on RTL that was not yet committed). The estimate was
24,000 cells. The scan swap adds 0.073 um2 to each flop, so the netlist that
reaches the floorplan holds about 3,700 um2 of standard cells.

We sized the outline from a placed run rather than from the netlist, because
taps, port buffers and repair add about 4% to the cell area. A first placement
in a provisional 117.072 x 86.4 um outline held 3,851 um2 of cells, and the
check reads utilization on the placed DEF. For 54% the core must then be
(3,851 + 1,264) / 0.54 = 9,470 um2. The height is fixed by the top (86.4 um,
40 steps of 2.16 um, see ``slice-place-3``), which leaves a core of
9,470 / 84.24 = 112.4 um and an outline of 113.616 x 86.4 um (263 steps of
0.432 um). Width and height are multiples of the site, M3, M4 and M5 pitches,
so the mirrored copies keep their pins on the top's tracks.

The SRAMs sit on the west side with their pins facing east. The microcode RAM
(16.72 x 42 um) takes the SW corner and the first register file copy
(8.36 x 33.6 um) the NW corner, both flush with the core edges. The 8.6 um
between them holds full-length rows. The second copy stands on the north edge
18 um east of the first, so the rows between the copies are 15 um long and get
taps of their own.

Result
------

Run ``blend-place-1`` at commit 2bda815, from a clean checkout:

================================ ==============
figure                           value
================================ ==============
cells after synthesis            24,857
flops (all scan)                 4,465
cells after placement            26,766
SLVT share after placement       17.6%
utilization (placed DEF)         55.8%
worst setup slack, SS            +49.6 ps
total negative slack             0
global routing overflow          0
die area over 100% of routing    0.4%
================================ ==============

In ``runs.csv`` the wns_ns column holds the worst setup slack, positive when
met. The slack rests on placement wires, ideal clocks and the SRAMs' typical-only
Liberty with 10% derate, so it is an estimate. The worst paths are inside the
FMA lanes and the operand read, each with margin::

    +49.6 ps  g_lane[1].u_fma.stage1_product_low[2] -> g_lane[1].u_fma.stage2_magnitude[33]  31 cells
    +51.8 ps  stage3_d[36] -> post_result[38]                                           26 cells
    +51.8 ps  u_thread.read_stage_thread[0] -> stage0_b[57]                              36 cells

The first path is the alignment and addition of the product and addend, built
as a ripple of FAx1 cells. It meets at placement, but it is where the margin
will go after the clock tree.

What failed
-----------

The scan chains do not fit. Four chains of at most 1,100 flops hold 4,400
flops, and the partition has 4,465, so every chain comes out at 1,114 to 1,117.
The stitch goes ahead so that placement can be judged, and both
``make check-global_place`` and the floorplan check fail on it::

    FAULT scan chain 0 has 1117 flops, over 1100
    FAIL  scan_chains    4 own chains of 1117, 1117, 1117, 1114 flops (at most 1100)

The RTL must lose at least 65 flops, or the specification must allow longer
chains. Of the registers, 2,048 are the 16 threads' source and destination
colors and 128 each are ``u_thread.pending`` and ``u_thread.g_thread[*].count``.

Not checked here: hold, the clock tree, routing and the partition's own drop.
The register file copy B's SW corner is the tightest spot after global routing
(113% of what detailed routing can fill), which is worth watching at the
router.
