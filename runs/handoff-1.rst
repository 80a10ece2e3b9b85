Hand-off views of the slice, read back
======================================

``make THREADS=4 HANDOFF_RUN=handoff-1 handoff`` ran at commit 3d09f62 on the
routed levels in the working tree's build folder, whose final reports equal
those of ``blend-final-5`` and ``slice-final-4`` (top setup +81.7 ps, hold
+9.5 ps, 46,371 um2), and wrote ``build/handoff/`` (220 MB). ``make
handoff-check`` then read the folder back at commit e92c540 and passed.
Nothing in the folder is committed.

The first ``make`` on this checkout also rebuilt the partition's views and GDS
and the top from its floorplan, because a fresh checkout dates the constraints
and ``flow/views.tcl`` after the build's views. That took 9 minutes 17
seconds, and the top's netlist, DEF and SPEF came out byte for byte equal to
the ones before. With both levels up to date, ``make handoff`` takes 60
seconds, ``make handoff-check`` 40 and ``make handoff-check-selftest`` 44.

The folder
----------

================================== =========== ==============================================================
file                               size        content
================================== =========== ==============================================================
``gds/rop_slice.gds``              115.5 MB    the top's GDS, ``rop_blend`` placed four times, SRAM abstracts
``lef/rop_slice.lef``              97 kB       280.26 x 186.84 um, 362 pins west on M4, 260 east on M6
``lib/rop_slice_{ss,tt,ff}.lib``   1.6 MB each 0.63 V 100 C, 0.70 V 25 C, 0.77 V 0 C, one session each
``netlist/``, ``spef/``            107 MB      final netlists and parasitics of the top and the partition
``sdc/rop_slice.{func,shift}.sdc`` 182 kB each 620 ports with ``-max`` and ``-min`` budgets as numbers
``models/``                        1.9 MB      the partition's LEF and Liberty as the top was built with them
``clock_latency.{tsv,rst}``                    4 partitions and 44 SRAM clock pins at SS and FF, all met
``scan_chains.tsv``                            22 chains of 661 to 1,084 flops, 10 inverting
``MANIFEST``, ``README.rst``                   checksums, commit, builds, sign-off coverage
================================== =========== ==============================================================

The power pins are the 8 VDD and 10 VSS straps on M9. The clock table was
measured on the handed-off netlists and parasitics, since
``doc/clock_latency.rst`` was measured on sign-off's export of an earlier
layout. The two differ by a few picoseconds (latest SRAM clock pin 464 ps at
SS here, 469 ps there).

The MANIFEST finds no sign-off run that covers these files: each GDS named in
``build/signoff/*/report.json`` has changed since, and the top's last report
says FAIL.

What was read
-------------

For the black box the check reads the kit's technology LEF,
``lef/rop_slice.lef``, the kit's cell and SRAM Liberty of the corner,
``lib/rop_slice_<corner>.lib``, a generated wrapper that ties every port of
``rop_slice`` to a port of its own, and ``sdc/rop_slice.<mode>.sdc``. For the
flat side it reads ``netlist/rop_slice.v`` and ``netlist/rop_blend.v`` linked
as one hierarchy, ``spef/rop_slice.spef`` and ``spef/rop_blend.spef`` once for
each partition instance, and the same SDC, as ``checks/flat_load.tcl`` does.
Both sides ran in the router's timer, in both modes, at SS and at FF. Every
loaded driver of the flat design had parasitics. OpenROAD's ``sta`` also read
all six Liberty files and the func SDC once, by hand, and gave ``frag_ready``
and ``frag_data[0]`` of the black box the same slacks at SS and FF to
0.001 ps.

Model against flat, func mode (ps; the shift mode gave the same differences):

============================================ ===== ============= ============= ============= =============
group                                        ports setup SS      hold FF       clk to out SS clk to out FF
                                                   model / flat  model / flat  model / flat  model / flat
============================================ ===== ============= ============= ============= =============
``frag_data``                                288   127.1 / 125.5 22.2 / 24.2
``frag_valid``                               1     200.1 / 198.5 75.3 / 77.3
``kill_*``                                   23    101.2 / 99.6  22.9 / 24.9
``rsv_ready``                                1     158.4 / 158.4 45.5 / 45.8
``rst_n``                                    1     294.7 / 293.0 45.0 / 46.9
``scan_in``                                  22    145.5 / 143.9 17.8 / 19.7
``frag_ready``                               1     121.8 / 124.8 174.9 / 173.3 912.4 / 909.4 435.7 / 434.1
``retire_*``                                 2     57.5 / 60.1   88.4 / 86.8   726.7 / 724.1 349.2 / 347.6
``rsv_data``                                 256   133.9 / 136.4 56.9 / 55.4   960.3 / 957.8 317.7 / 316.2
``rsv_valid``, ``rsv_last``, ``rsv_restart`` 3     197.1 / 199.8 142.2 / 140.9 897.1 / 894.4 403.0 / 401.7
``scan_out``                                 22    95.8 / 98.7   29.0 / 27.4   873.4 / 870.5 289.8 / 288.2
============================================ ===== ============= ============= ============= =============

The worst port of a group is shown. The largest difference at any port is
3.8 ps, against a tolerance of 5 ps. It comes from the clock port: the model
gives ``clk`` its wire as a lumped 10.57 fF, and the port's BUFx4 is 3.8 ps
slower into that than into the routed RC net (22.9 against 19.2 ps late at
SS). So the model clocks the slice a little late, which makes it up to 1.7 ps
optimistic for input setup at SS and 1.8 ps for output hold at FF.

The numeric SDC was also timed on the routed top against the source
constraints. Inputs came out equal. Outputs came out up to 24.7 ps tighter at
SS and 21.9 ps at FF, which is the clock reconvergence credit that the timer
gives an output path against the reference register and that a number cannot
carry.

The GDS has one top cell, ``rop_slice``, with the LEF's outline. All 624 pin
labels lie inside their LEF pin shapes on the right layer and on a pin shape,
and ``rop_blend`` is placed 4 times beside 8 and 4 SRAM abstracts.

Faults found and fixed
----------------------

The abstract obstructed M9 over the whole outline, so the M9 power pins lay
under an obstruction, and it obstructed the implant layers. The hand-off LEF
now obstructs M1 to M8 and nothing else (``flow/handoff_lef.py``). M8 stays
obstructed because the slice's own straps run there. The fix is not in
``flow/views.tcl``, because a new views script rewrites the partition's views
and so rebuilds the top.

The first read-back used the slice's views of an earlier layout, which were
older than its ``final.odb`` because the views had not been rebuilt after the
last top build. ``make handoff`` now brings the views up to date through make.

============================== =========== ============= =====
port at SS                     stale model current model flat
============================== =========== ============= =====
``frag_valid`` setup slack     272.3       200.1         198.5
``kill_valid`` setup slack     169.6       101.2         99.6
``rsv_data[0]`` setup slack    101.5       209.6         212.1
``frag_ready`` clock to output 928.0       912.4         909.4
============================== =========== ============= =====

The check first gave the model's instance a derate of 1.0, on the assumption
that a model carries the slice's derates in every arc. The outputs then read
29 to 42 ps optimistic at SS and 20 to 25 ps at FF. The setup and hold arcs do
hold the slice's derates, but the clock-to-output arcs are nominal and take
the SDC's 5% like any cell, so the check now keeps the SDC's derates and the
folder's README says so.

Bad inputs
----------

``make handoff-check-selftest`` copies the folder with the SS model as
``lib/rop_slice_ff.lib``. The check fails with 50 faults, among them::

    FAULT lib/rop_slice_ff.lib has nom_voltage 0.63, the kit's FF corner 0.77
    FAULT FF frag_ready: clock to output 771.3 ps in the model, 434.1 ps flat (+337.2)
    FAULT FF frag_data[64]: hold slack -95.0 ps in the model, 30.3 ps flat (-125.3)

A partition SPEF with 31 nets taken out failed on 124 drivers without
parasitics, and a cut SPEF failed in the timer. A view written from the
constraints with the port drivers came out byte for byte equal to the
handed-off one, so this router leaves the driver out of the arcs. A view
written with SS and FF both loaded was refused by the router, which asks
for one corner to be named.
Neither trap can be shown with this version.

Not checked
-----------

- The TT models and the partition's own models were checked only for their
  corner, not timed against flat timing.
- Setup at FF and hold at SS with the hand-off SDC. Its numbers are exact for
  setup at SS and hold at FF, and elsewhere are off by 160 to 190 ps, which
  shows as -27.8 ps of hold at ``frag_data[0]`` at SS.
- ``scan_en``, which both modes hold by case analysis, so no view times it.
- The slice's internal paths, which no port model holds (``make check-flat``).
- Antennas at the chip level. Neither LEF has antenna values.
- DRC and LVS of the GDS, and the views in any timer but the router's and
  OpenROAD's ``sta``.
