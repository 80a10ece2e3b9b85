Setup loss of the partition from release 1.2 to 1.3
===================================================

Between ``clean-4`` (release 1.2) and ``clean-5`` (release 1.3) the
partition's worst setup slack at SS fell from +35.1 to +24.3 ps and the flat
slice's from +40.4 to +24.1 ps, although the partition RTL did not change.
We read the worst paths of both layouts from sign-off's timing reports and
timed the same start and end points again in both, with sign-off's libraries,
databases and SS parasitics (run ``setup13-1``, one session of the open timer
per layout at 4 threads, in ``build/h3/setup``). Nothing was rebuilt.

The two figures do not compare the same path. In 1.2 the partition's worst
path was a scan port path (``scan_in[3]`` to ``u_port.disp_cov_q[0]/SI``,
+35.1 ps) and its worst register path was ``stage0_a[10]`` to
``g_lane[0].u_fma.stage1_addend[0]`` at +54.8 ps. In 1.3 the worst path is
inside the FMA lanes, from the stage 1 addend register to the stage 2
magnitude register, and the flat slice's worst path is the same one in each of
the four copies::

    Startpoint: g_lane[0].u_fma.stage1_addend[4]$_DFF_P_
    Endpoint: g_lane[0].u_fma.stage2_magnitude[27]$_DFF_P_
         2    1.1093    0.0498    0.0354    0.8829 v _33320_/CON (FAx1_ASAP7_75t_L)
         2    1.0847    0.0172    0.0373    1.2861 v _33419_/Y (OR2x2_ASAP7_75t_R)
         1    0.6502    0.0204    0.0560    1.3420 v _33420_/Y (OA211x2_ASAP7_75t_R)
         1    0.5948    0.0197    0.0575    1.3996 v _33421_/Y (AO331x1_ASAP7_75t_R)
                                            0.0243   slack (MET)

That register pair had +101.6 ps in 1.2. So the stage 1 to stage 2 adders lost
about 77 ps, and the port path lost 8.6 ps.

Cause
-----

The last three cells of that path were LVT in the synthesized netlist and
are RVT in the final one. They changed at the routing stage, whose setup
repair resized the whole partition in 1.3 and did nothing in 1.2. On the
global-route parasitics of 1.3 six endpoints (``stage0_a[49]`` and its
neighbours) missed by up to 5.3 ps, so the repair ran. Its sizing works on
every cell at once, for slack and for area, and it moves cells of paths that
met to a slower threshold voltage until their slack is near the repair's own
target. It ended at +14.3 ps on global routes with
``g_lane[3].u_fma.stage2_magnitude[24]`` as its worst end, that is, it made
the FMA adders the worst paths itself. In 1.2 the same stage started at
+20.0 ps and kept no change. Between the clock tree and routing stages of 1.3,
2,482 cells changed their threshold voltage alone (1,753 of them to a slower
one) and the SLVT cells fell from 2,830 to 2,323. In 1.2 no cell changed there.

To weigh this, ``setup13-1`` put the 1,753 slower cells of the 1.3 layout back
to the threshold voltage they had after the clock tree stage and timed it
again, on the same placement and parasitics (the three voltages share
footprints). The speed-ups that fixed ``stage0_a[49]`` were kept.

The layout that reached routing was a different one, because the synthesized
netlist changed. The design-wide ``set_max_transition 227`` reaches synthesis,
which reads the functional SDC, and it is the only input of the partition's
synthesis that changed between the two commits. Synthesis of the working tree
with that SDC (``build/h3/synth_limit``) and with the same SDC without the
line (``build/h3/synth_nolimit``) reproduced both netlists bit for bit:

======================================= ================ ================
synthesis of the partition              without the line with the line
======================================= ================ ================
cells                                   24,622           24,606
estimated worst slack                   -82.3 ps         -131.4 ps
estimated total negative slack          -10,518 ps       -14,984 ps
SLVT cells                              15.6%            12.5%
same netlist as                         ``clean-4``      ``clean-5``
======================================= ================ ================

By the flow's own estimates the clock tree stage left 1.3 with more slack
than 1.2 (+24.3 against +17.8 ps), yet on global-route parasitics 1.3 missed
by 5.3 ps where 1.2 had +20.0 ps. We did not trace which of the new netlist,
the extra slew buffers and the spares moved the ``stage0_a`` paths there. Of
the 69 ps that the FMA path's data delay grew, the route-stage repair accounts
for 43 ps (the what-if above). The other 26 ps come from the different
mapping and the earlier stages, where several of the chain's MAJ and NAND
cells are LVT in 1.3 and SLVT in 1.2.

The capture clock of that path arrives 11.3 ps earlier in 1.3 (213.5 against
224.8 ps). The clock tree builder drives the 24 flops behind
``g_lane[0].u_fma.u_stage2_gate`` with one buffer in 1.3 and with two levels in
1.2, which is a new tree on a new netlist rather than a fault.

The port path lost its 8.6 ps elsewhere. Its cells and capture clock are the
same in both layouts (113.6 and 114.6 ps of data). The input delay counts from
the mean clock arrival at the partition's registers, which moved from 255.6 to
261.1 ps as the tree took 43 more sinks (the spare flops), and the setup time
grew by 2.8 ps. In this mode the path carries no data.

The other suspects were ruled out. No buffer of the slew repair and no
hold buffer is on the FMA path. Its nets carry 0.6 to 2.4 fF in 1.3 and
0.7 to 2.2 fF in 1.2, so the path does not detour round a spare cluster. Every
slew on it is under 100 ps, far from the 227 ps limit.

Before and after
----------------

Setup slack at SS, func mode, in ps. The last column is the 1.3 layout with
the route stage's moves to a slower threshold voltage taken back
(``setup13-1``).

=================================================== =========== =========== =============
end point (partition)                               ``clean-4`` ``clean-5`` ``setup13-1``
=================================================== =========== =========== =============
``g_lane[0].u_fma.stage2_magnitude[27]``            99.3        24.3        67.6
``g_lane[3].u_fma.stage2_magnitude[24]``            143.0       28.8        89.7
``g_lane[3].u_fma.stage1_product_low[15]``          121.7       29.2        67.5
``g_lane[0].u_fma.stage1_addend[0]``                54.8        75.5        76.7
``stage0_a[47]``                                    64.0        48.6        53.8
``u_port.disp_cov_q[0]`` from ``scan_in[3]``        35.1        26.5        26.5
worst register path                                 54.8        24.3        45.8
worst of the partition                              35.1        24.3        26.5
=================================================== =========== =========== =============

The worst FMA path, ``stage1_addend[4]`` to ``stage2_magnitude[27]`` of lane 0,
part by part (ps):

=============================== =========== =========== =============
part                            ``clean-4`` ``clean-5`` ``setup13-1``
=============================== =========== =========== =============
launch clock                    264.6       262.3       262.3
data                            1068.0      1137.3      1094.5
capture clock                   224.8       213.5       213.5
reconvergence pessimism         21.7        22.4        22.4
setup time                      22.3        21.9        21.4
slack                           101.6       24.3        67.6
=============================== =========== =========== =============

Fix for the next base-layer build
---------------------------------

The partition does not change in release 1.4, so none of this is rebuilt now.
For the next base-layer build:

1. Run the setup repair of the routing stage on the cells of failing paths
   alone. The repair has a setting for this, which belongs in
   ``tools/repair_settings.tcl`` beside the hold repair's options and is passed
   by ``flow/route.tcl`` as those are. A miss of a few picoseconds on global
   routes then costs a few cells, not a resizing of every path that met. The
   placement and clock tree stages can keep their whole-design sizing, since
   routing repairs after them.
2. Keep the transition limit out of synthesis. Synthesis reads a copy of the
   functional SDC without the design-wide ``set_max_transition``, and every
   layout stage and sign-off keep it. The limit exists for the SRAM pins, which
   only layout can see, and synthesis then gives back the ``clean-4`` netlist.
3. Compare the new layout's worst register paths with ``clean-4`` in the same
   way before sign-off.

The what-if estimates the first item at +45.8 ps on the worst register path and
+26.5 ps on the partition as a whole, where the scan port path then limits.
It is not a rebuild. A real repair limited to failing cells would choose its
own cells, and the second item has not been tried beyond synthesis.

What was not checked
--------------------

Only func mode at SS was compared. The shift mode and hold at FF were not
read. The flat check's figure for the 1.2 worst register path is 14.4 ps
below sign-off's partition figure for the same path, and 0.2 ps below it in
1.3. We did not trace that difference. The clock tree's mean arrival was not
split between the spare flops and the new placement.
