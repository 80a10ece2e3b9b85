Resolve outputs under the setup bound, clean-7 against clean-8
==============================================================

In the coupling report of ``clean-8`` the resolve outputs ``rsv_data[243]``
and ``rsv_data[46]`` came second and third among the ten worst setup
endpoints at factor 2, at -15.7 and -12.5 ps. They were not among the ten
worst of ``clean-7``, although the hold trim only changed 15 nets in the
west strip (x under 3 um) and these outputs leave from the east edge at
x = 280.2 um. Their paths, cells and parasitics are the same in both
layouts. What changed is the register that the port budgets count from.
The trim moved the clock arrival of the kill registers on one clock leaf
by 24.5 fs, and that was enough to change which register sits nearest the mean arrival and
becomes the ``-reference_pin`` of every port delay.

What was run
------------

Every run below used scratch clones of commit 666bc16 outside the
repository, and copies of today's 666bc16 rebuild (both levels' final
files and views, and the top's ``route.odb``), checked by sha256 against
the build folder. The partition is byte-identical in ``clean-7`` and
``clean-8``, so its extraction ran once.

============================ ===================================================================================
run                          what ran
============================ ===================================================================================
``trace-finish-7``           the top's finish stage (``flow/finish.tcl``, SS and FF, 4 threads) on the
                             rebuild's ``route.odb``, with ``trim_hold_ports`` set empty in a local copy of the top's
                             settings, then the GDS merge with the make rule's command
``trace-digest-7``           ``flow/base_digest.py compare`` of that top against the digest recorded from
                             ``clean-7`` (commit e6df934) and against the release 2.0 digest (``clean-8``)
``trace-blend-par``          ``signoff run signoff/rop_blend.toml --only parasitics -j 4`` (330 s)
``trace-slice-par-7``        the same for the top of ``trace-finish-7`` (362 s)
``trace-slice-par-8``        the same for ``clean-8``'s top from the build folder (357 s)
``trace-coupling-7``         ``make report-coupling THREADS=4`` with ``FLAT_*`` and ``COUPLING_OUT`` on the
                             ``clean-7`` top and the partition's extraction
``trace-coupling-8``         the same on the ``clean-8`` top
``trace-paths-7`` and ``-8`` flat sessions on the same inputs (``checks/flat_load.tcl``) that listed the
                             reference candidates, the clock-expanded paths to both outputs at factor 1 and 2,
                             and the sinks' clock arrivals, func SS only
``trace-coupling-8-ref7``    ``checks/coupling.tcl``, func SS, on the ``clean-8`` top with ``FLAT_SDC`` set to a
                             copy of the functional SDC whose ``at_mean_arrival`` line names ``clean-7``'s
                             reference pin
``trace-coupling-7-ref8``    the same on the ``clean-7`` top with ``clean-8``'s reference pin
============================ ===================================================================================

``trace-finish-7`` reproduces ``clean-7``. The trim step took out no buffer.
The flow's final setup came out at +8.2 ps, the figure that the hold trim's
description gives for ``clean-7`` (``clean-8``: +19.7 ps), and hold at
+8.4 ps. Hold buffers are 4.51% of the top's cell area, as in the ``clean-7``
record, and the cells take 3,342.7 um2, as in the run index. The digest
comparison passed against ``clean-7``'s record (a scratch copy of the digest
file as committed in e6df934)::

    compare /var/cache/trace/out/clean7.digest.json: 0 differences not allowed, 0 allowed: PASS
    compare eco/rop_slice_2.0.digest.json: 22 differences not allowed, 0 allowed: FAIL

Against ``clean-8`` it differs in 21 layers (base layers, and M1 to M3 with
their vias) and in the placements, where the 15 hold buffers stand and
``clean-8`` has fillers in their place. In the DEFs, 15 nets differ in their
routes and 15 exist only in ``clean-7`` (the removed buffers' outputs). The
coupling reports reproduce both records::

    trace-coupling-7  COUPLING BOUND func SS setup: nominal 19.2 ps, factor 2 -22.6 ps, late 2 and early 0 -96.5 ps
    trace-coupling-8  COUPLING BOUND func SS setup: nominal 28.9 ps, factor 2 -22.6 ps, late 2 and early 0 -76.8 ps
    both              COUPLING BOUND func FF hold: nominal 7.4 ps, factor 0 3.8 ps, late 2 and early 0 -55.7 ps

Ten worst endpoints
-------------------

Setup at SS, func mode. Nominal is factor 1 and the bound is factor 2. The
``rsv_data`` figures of ``clean-7`` come from ``trace-paths-7``, since they
are not in its ten. The last two rows are in ``clean-7``'s ten and read the
same on ``clean-8``'s layout in ``trace-coupling-8-ref7``.

====================================================== ============== ==============
endpoint (ps)                                          ``clean-7``    ``clean-8``
                                                       nominal, bound nominal, bound
====================================================== ============== ==============
``u_bank_3_high`` ``wdata_in[19]`` from ``u_blend_nw`` +179.7, -22.6  +179.7, -22.6
``rsv_data[243]``                                      +117.2, +2.3   +109.1, -15.7
``rsv_data[46]``                                       +126.7, +5.4   +118.6, -12.5
``stage0_a[63]``, each of the four partitions          +33.6, -10.1   +33.6, -10.1
``stage0_b[36]`` in ``u_blend_se``, ``sw``, ``nw``     +37.8, -9.5    +37.8, -9.5
``stage0_b[36]`` in ``u_blend_ne``                     +37.6, -9.5    not in the ten
``stage0_b[47]`` in ``u_blend_sw``                     +37.4, -9.0    not in the ten
====================================================== ============== ==============

The two outputs have the same path in both layouts. ``rsv_data[243]`` is
launched by ``u_resolve.rsv_data[243]`` on ``clknet_leaf_6__05239_`` and
runs through ``load_slew1730``, ``_15263_``, ``rebuffer7092`` and
``output499`` on nets ``_02910_``, ``net1724``, ``net499``, ``net6844`` and
``rsv_data[243]``. ``rsv_data[46]`` runs on ``_02713_``, ``net536``,
``net3997``, ``net3998`` and ``rsv_data[46]``. The sign-off extraction gives
these nets the same capacitance and the same aggressors in both tops:

============== ========= ============= ==========================================
net            total fF  coupling fF   largest aggressors (fF)
============== ========= ============= ==========================================
``net1724``    9.581     5.593         ``_13969_`` 0.667, ``net2193`` 0.580
``net499``     12.022    7.170         ``net4079`` 0.648, ``net4102`` 0.423
``net6844``    17.699    13.884        ``net4046`` 2.870, ``net434`` 1.686
``net536``     9.097     5.071         ``net3994`` 4.109, ``net4000`` 0.424
``net3997``    12.249    8.740         ``_02736_`` 1.616, ``net358`` 1.528
``net3998``    4.491     3.351         ``net528`` 1.194, ``net1754`` 0.538
============== ========= ============= ==========================================

Coupling is 56% to 78% of these long nets toward the east edge, which is why
the two outputs lose 125 and 131 ps at factor 2 in ``clean-8`` (115 and 121
ps in ``clean-7``, whose reference clock grows with the launching clock). Of
the 88 top nets whose SS extraction differs between the layouts, none lies
on either data path or launching clock. Two of them (``clknet_leaf_11_clk``
and ``clknet_leaf_43_clk``) lie on the clock path of ``clean-7``'s reference
register.

Cause
-----

The functional SDC takes every port budget from ``at_mean_arrival clk``.
In the flat session it picks the register clock pin whose arrival, midway
between early and late, is nearest the mean over all 21,581 sinks. Several
registers lie within a few femtoseconds of that mean (``trace-paths-7``,
``trace-paths-8``):

=============================================== ============== ==============
sink, gap to the mean arrival                   ``clean-7``    ``clean-8``
=============================================== ============== ==============
``u_kill_table.kill_tag_q[1]``                  1.104 fs (1st) 23.338 fs (44th)
``u_blend_nw/stage0_a[0]``                      1.242 fs       1.290 fs
``u_blend_se/stage2_e[25]``                     1.291 fs       1.243 fs (1st)
=============================================== ============== ==============

``kill_tag_q[1]`` is clocked from ``clknet_leaf_43_clk`` with the other kill
registers in the west strip. In ``clean-7`` that leaf coupled 0.0070 fF to
``net7199``, the output of ``hold7482`` on ``kill_mask[3]``. The trim removed
that buffer and routed ``net10079`` through to ``hold7483``, which couples
0.0054 fF to the leaf. The leaf went from 1.1553 to 1.1426 fF, and every
sink on it arrives 24.5 fs earlier (``kill_tag_q[1]`` from 435.026627 to
435.002136 ps). The mean moved by 0.05 fs, so ``u_blend_se/stage2_e[25]``
became the reference.

The two references differ in their early arrival and in how much of the
tree they share with ``u_resolve``. ``kill_tag_q[1]`` shares the tree down
to ``clkbuf_2_0_0_clk`` with the launching register, and
``stage2_e[25]`` only down to ``clkbuf_1_0__f_clk``, so it gets less
pessimism back. For ``rsv_data[243]``:

============================== ============== ============== ============== ==============
ps                             ``clean-7`` f1 ``clean-7`` f2 ``clean-8`` f1 ``clean-8`` f2
============================== ============== ============== ============== ==============
launch clock                   478.76         531.21         478.76         531.21
data arrival at the port       880.41         1050.49        880.41         1050.49
reference, early arrival       407.15         459.67         405.36         448.75
clock reconvergence pessimism  19.48          22.10          13.19          15.08
slack                          +117.22        +2.27          +109.14        -15.66
============================== ============== ============== ============== ==============

The change is -8.1 ps nominal (1.8 ps of arrival and 6.3 ps of pessimism)
and -17.9 ps at factor 2 (10.9 ps of arrival and 7.0 ps of pessimism). With
doubled coupling the clock of ``stage2_e[25]`` grows by 43.4 ps, against
52.5 ps for ``kill_tag_q[1]`` and the launching register. ``rsv_data[46]``
moves by the same amounts.

The cross runs confirm it. With the reference held, the two layouts give
the same bound:

=========================== ======================== ========= ======== ========= ======== ===============
run                         reference                nominal   bound    total     under 0  late 2, early 0
=========================== ======================== ========= ======== ========= ======== ===============
``trace-coupling-7``        ``kill_tag_q[1]``        +19.2     -22.6    -568.6    137      -96.5
``trace-coupling-8-ref7``   ``kill_tag_q[1]``, held  +30.4     -22.6    -568.6    137      -85.1
``trace-coupling-7-ref8``   ``stage2_e[25]``, held   +17.4     -22.6    -604.3    141      -88.1
``trace-coupling-8``        ``stage2_e[25]``         +28.9     -22.6    -604.3    141      -76.8
=========================== ======================== ========= ======== ========= ======== ===============

Each held run lists the other layout's ten worst at factor 2 exactly. So the
bound follows the layout on every path, and the change in its list comes
from the reference choice alone. The trim's own gain shows only in the
nominal worst (+11.2 and +11.5 ps) and in the late 2 and early 0
column (+11.4 and +11.3 ps), where the kill inputs are the worst endpoints.
With ``clean-7``'s reference, ``clean-8``'s nominal flat worst would read
+30.4 ps in place of +28.9 ps.

Fix
---

Nothing was changed. The reference choice is the rule of sign-off's SDC
helper, which the flat checks share, so the figures of both records stand
as they were reported. Note that a change
of a few femtoseconds on any clock leaf can move every port budget of the
flat checks by several picoseconds, and by about 18 ps under the bound on
ports whose reference shares little of the tree with their registers. When
the bound is compared between two layouts, the reference pin should be
printed and held, as in the cross runs above, before a change in the list is
read as a layout effect.

What was not run
----------------

Only func mode at SS was traced path by path. The FF figures of
``trace-coupling-7`` and ``-8`` are equal to each other and to the records.
In shift mode at SS they differ (nominal +4506.2 and +4498.1 ps, factor 2
+4391.3 and +4373.3 ps), which was not traced.
Neither top was signed off here, and we did not look at which reference
sign-off's own timing session or the flow's reports pick. The 88 nets whose
extraction differs were not all located. The flat sessions that printed the
candidates and paths, and the SDC copies of the cross runs, were scratch
files and are not in the repository.
