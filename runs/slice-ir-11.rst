Top drop with sign-off's power
==============================

Once the locked limits named only the top's own SRAMs, sign-off's power and
drop checks ran at the top for the first time (``slice-pwr-1``, on the
``clean-1`` layout). The drop failed::

    FAIL  ir           0 of 2 items passed, 423 s
            fail drop/VDD: 3.1573 % (at most 2), 22.1 mV at u_color_queue.u_queue_0.u_macro (142.83, 159.504)
            fail drop/VSS: 2.792 % (at most 2), 19.5 mV at u_color_queue.u_queue_3.u_macro (142.83, 27.216)
    figures: power_mw=82.566

That run counted the partitions at 0 mW, because the only partition report
beside it had been made on an earlier GDS. Sign-off takes a partition's
power from its own run on the same GDS, which ``make signoff`` always has.
The 82.6 mW are 9.9 mW of top cells and 72.6 mW of SRAMs: each SRAM counts
its Liberty's internal power on the workload (about 4.3 mW) plus the locked
macro power (1.8 or 1.2 mW), so the spine draws nearly four times what the
first drop plan assumed.

Diagnosis
---------

We repeated the drop on the same layout with our own script (the router's
static analysis with the same sheet and via resistances as sign-off, the
sign-off power of every instance, and the partitions at 22.99 mW each from
their own sign-off power run). Feeding each bump as one 2 um point per strap
at the pad's centre, as the configuration then did, gave 4.11% on VDD and
4.14% on VSS. Feeding every strap under a 16 um pad along the pad's whole
length, as the specification assumes the bumps, gave 3.27% and 3.83%. The
bump feed was not the main cost.

Setting one layer's resistance near zero shows where the drop sits (worst
node, VDD / VSS in mV, starting from 22.9 / 26.8 at tile bank 1_high):

=================== ============ ============
layer made ideal    VDD (mV)     VSS (mV)
=================== ============ ============
none                22.9         26.8
M9                  20.8         23.9
M8 and V8           15.5         18.3
M7 and V7           19.3         22.0
M6 and V6           16.4         18.6
M5                  10.7         12.5
V5                  22.1         26.1
V4                  22.6         26.5
=================== ============ ============

The spine's SRAMs take their current from 0.12 um M5 straps, which M6
crossed only every 10.8 um, so up to 5.4 um of thin M5 lies between an M6
strap and an SRAM's M4 pin. M8, at 1.6 um every 12.5 um, came second.

Fix
---

A first grid put M6 straps over the SRAMs every 2.16 um (``slice-ir-11a``).
Its floorplan dropped 1.05% and 1.22% with the macros' power, but the
partitions' wires to the banks cross the bank columns on M6, and detailed
routing still had 745 violations after five passes (345 shorts on M6). That
run was stopped. The grid that landed keeps M6 across the whole die at
5.4 um in place of 10.8 um, which halves the longest M5 run over an SRAM,
and gives M8, which carries no signal, 2 um straps (the widest the rules
allow) every 6.25 um. The bump feed now follows the pads
(``flow/bump_sources.py``).

================================= ============ ============ ==========
run                               VDD          VSS          router
================================= ============ ============ ==========
``clean-1`` grid, pad feed        3.27%        3.83%        clean
``slice-ir-11a``, floorplan       1.05%        1.22%        stopped
``slice-ir-11``, floorplan        1.07%        1.43%        
``slice-ir-11``, routed           1.07%        1.47%        clean
================================= ============ ============ ==========

Floorplan figures count the macros alone, routed ones every instance. The
routed trial of ``slice-ir-11`` put 172.1 mW on the grid (the cell powers
of ``slice-pwr-1``, by name). The denser M6 costs tracks: after the repair
on global routes, 1,972 gcell edges stood over their adjusted capacity by
2,022 tracks, against 818 edges and 1,046 tracks on ``clean-1``'s grid, all
with free tracks left, and detailed routing finished with no violation.

Not checked here: sign-off's own drop check on the new grid and its DRC,
which come with the closing sign-off run. The script of these trials was a
scratch copy and is not part of the flow.

The closing run's first attempt
-------------------------------

Sign-off's drop check on the first clean rebuild with this grid
(``clean-2a``, see ``runs/clean-2.rst``) passed VSS and missed VDD by a
hair, at a partition, not in the spine::

    FAIL  ir           1 of 2 items passed, 642 s
            fail drop/VDD: 2.0181 % (at most 2), 14.1 mV at u_blend_se (222.522, 44.304)

Our trials had put the partitions at about 5 mV. The router's static
analysis spreads a hardened block's current differently from OpenROAD's,
which sign-off runs, and only the SRAMs and cells agreed between the two
(within 1.3 mV). Run in OpenROAD on the same layout, the trial script gave
sign-off's figures exactly (14.11 mV on VDD, 12.82 mV on VSS), so the
later trials ran there, on each stage's DEF. Making one layer ideal at a
time showed where a partition's current now drops (VDD, worst node):

=================== ============
layer made ideal    VDD (mV)
=================== ============
none                14.1
M9                  8.9
M8 and V8           10.7
M7 and V7           6.6
M6 and V6           10.7
=================== ============

M7 crossed the partitions only every 10.8 um, so current from the M8 straps
ran along thin M7 to the M6 straps that meet a partition's M5 pins. M7 now
runs every 5.4 um as M6 does. On the floorplan with the macros' power the
drop went from 14.07 to 12.10 mV (2.01% to 1.73%) on VDD and from 12.76 to
10.71 mV on VSS. Routed (``slice-ir-12``), with every instance's power of
``clean-2a``, it read 12.13 mV (1.73%) on VDD and 10.76 mV (1.54%) on VSS,
and the denser M7 left fewer gcell edges over their adjusted capacity after
repair (647 edges by 677 tracks) with no router violation.
