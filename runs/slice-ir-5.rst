Top grid drop with the partitions' power
========================================

Sign-off's drop check cannot run at the top (see ``signoff/pending``), and
the first drop runs (``slice-ir-1`` to ``slice-ir-4``) counted only the
SRAMs' power. On the workload a partition draws 22.95 mW at its own
sign-off (``blend-signoff-4``), more than four times its SRAMs' 5.1 mW, and
it takes that current from the top's grid through its M5 pins.
``make check-ir`` now analyses the routed top with each partition drawing
its sign-off power, the SRAMs theirs and the top's cells their power at the
typical corner from the timer's default activity (13.5 mW), fed at the bumps
as before, at 0.7 V.

Cause
-----

On ``slice-final-3d`` the check read 18.7 mV (2.67%) on VDD, against the
top's 2.0%. The worst nodes were the two east partitions (18.7 and
18.6 mV), with the west ones at 13.5 and 14.1 mV and the top's own cells
in the channels at 10 mV or less. The partitions' current crosses 25 um
between M8 straps and then the sparse M6 and M7 straps.

Fix
---

Trials on the floorplan with the same power, at 0.7 V:

=========== ======================================= ========== ==========
run         change                                  VDD drop   VSS drop
=========== ======================================= ========== ==========
slice-ir-5  none                                    18.5 mV    11.2 mV
slice-ir-6  M9 straps 8 um wide                     17.3 mV    9.8 mV
slice-ir-7  M8 every 12.5 um, 2 um wide             9.9 mV     7.0 mV
slice-ir-8  M6 every 5.4 um                         14.4 mV    7.9 mV
slice-ir-9  M7 every 5.4 um                         15.8 mV    9.8 mV
slice-ir-10 M8 every 12.5 um, 1.6 um wide           11.1 mV    7.4 mV
=========== ======================================= ========== ==========

M8 carries no signal, so a denser M8 costs no routing, while denser M6 or
M7 would take tracks that the top's signals use over the partitions. M8
straps went to 12.5 um at their earlier 1.6 um width (``slice-ir-10``), a
width that had already passed sign-off's DRC.

================ ============== ========== ==========
run              M8 pitch       VDD drop   VSS drop
================ ============== ========== ==========
slice-irfinal-1  25 um          18.7 mV    12.8 mV
slice-irfinal-2  12.5 um        12.1 mV    9.3 mV
================ ============== ========== ==========

``slice-irfinal-2`` is the check on ``slice-final-4`` (``clean-1``): 1.73%
on VDD and 1.32% on VSS. The worst VDD node is now a cell at the east edge,
38 um past the last column of VDD bumps. With the SRAM power alone the new
grid drops 5.6 mV on VDD and 7.4 mV on VSS at 0.63 V (0.89% and 1.17%), and
the whole top passed sign-off's DRC on it (``slice-signoff-4``).

The check takes 22.95 mW a partition, the figure of ``blend-signoff-4``.
The partition of ``clean-1`` measured 22.99 mW (``blend-signoff-5``), 0.2%
more, which the check's figures leave out.

Not checked: the top's own power on the workload, which sign-off could not
run, and current density, which no limit asks for.
