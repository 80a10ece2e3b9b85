Top grid drop with the SRAM power alone
=======================================

We checked the first top floorplan for static drop with only the SRAMs drawing
power, as the specification asks: 1.8 mW per 128x64, 1.2 mW per 64x64 and
1.5 mW per 256x64. The spine's twelve SRAMs draw 19.2 mW. Each partition draws
its own three (5.1 mW) through its M5 pins, so 39.6 mW reach the top grid in
all, at 0.63 V. The bumps are 16 um pads on a 50 um pitch for each rail, with
VDD and VSS 25 um apart along x, in four rows. Every M9 strap of a rail that
lies under a pad is fed there. ``make LEVEL=rop_slice ir`` writes the feed
points to ``build/rop_slice/bumps_VDD.vsrc`` and ``bumps_VSS.vsrc``, and the
sign-off configuration takes the same points.

The top's share of the 2.5% limit is 2.0%, or 12.6 mV.

============ ====================================== ========== ==========
run          grid                                   VDD drop   VSS drop
============ ====================================== ========== ==========
slice-ir-1   M5/M6/M7/M8/M9, three bump rows        23.9 mV    23.3 mV
slice-ir-2   same, four bump rows                   19.7 mV    19.5 mV
slice-ir-3   M7 at 2.7 um and M9 at 8 um over spine 12.3 mV    14.5 mV
slice-ir-4   and M5 at 2.16 um over spine           7.2 mV     9.6 mV
============ ====================================== ========== ==========

``slice-ir-1`` put its bumps in three rows because the row count was rounded
down from the die height; a fourth row fits and is now placed.

Cause
-----

The worst nodes in ``slice-ir-2`` were all tile banks, the top ones first::

    u_tile_buffer.u_bank_3_high.u_macro  19.74 mV
    u_tile_buffer.u_bank_1_high.u_macro  18.63 mV
    u_tile_buffer.u_bank_2_low.u_macro   14.23 mV

A bank is 8.36 um wide, so the regular 4.32 um M5 straps cross it only twice
for each rail, and the 10.8 um M7 straps at most once. The current of each
bank comes down through a few via stacks.

Fix
---

The spine gets its own vertical straps over its width, on top of the regular
ones: M5 every 2.16 um, M7 every 2.7 um and M9 every 8 um. Horizontal straps
can't be kept to the spine, so M6 and M8 stay as they are, and M6 and M7 stay
sparse over the partitions for the top's signals. ``slice-ir-4``
(commit 2bda815) gives 7.21 mV on VDD (1.14%) and 9.58 mV on VSS (1.52%), both
within the 2.0% share.

Not checked: the drop with the cells' own power, which needs the workload's
activity, and the partitions' internal drop (their 0.5% share), which the
sign-off run measures at each level. The M6 to M7 vias get a 0.078 um cut pitch
against the V6 spacing rule, and the grid generator reports that it made them
0.322 by 0.078 um, which the sign-off DRC has not yet seen.
