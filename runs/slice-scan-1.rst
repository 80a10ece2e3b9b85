Scan enable tree
================

``scan_en`` reaches every scan flop and every clock gate's test enable,
4,411 pins in a partition and 4,142 at the top (four of them the
partitions' own ``scan_en`` pins). Both modes hold it constant, so the
flow's timer gives its nets no slew and no repair ever judged its tree. In
``clean-2`` the tree was whatever timing-driven global placement and
placement repair had left on the net: 285 buffers and inverters nine deep in
the partition, 245 sixteen deep at the top, and the worst slew of the whole
partition on it (``rebuffer108/A``, 0.3047 ns against 0.32 ns in sign-off's
electrical check). On the layout of ``slice-cells-5`` the same kind of tree
failed that check on 87 pins (``runs/slice-cells-1.rst``).

The tree is now built on purpose at both levels by ``flow/scan_enable.tcl``.
The script takes off whatever buffers and inverters are already on the net,
groups the loads by location into leaves of at most 24 pins within 30 um,
and groups those by count into branches of 8, each buffer at the centre of
what it drives, until one buffer is left. A load further than 60 um from its
driver gets repeaters on the straight line between them, and the port
buffer stands at the pin. With the case on ``scan_en`` lifted in the session
(the sign-off constraints keep it), every driver then steps up a list of
RVT buffers until every pin it drives reads 80 ps or less at SS on the
placement estimate. Every buffer and net of the tree is then marked so that
no later repair resizes or rebuffers it, and the constraints are read again.

Cause and fix
-------------

We first built the tree only before placement repair (``blend-scan-1``, a
100 ps target and every level within 60 um). Placement and the tree stage
kept it intact, but the routed partition read 176.4 ps at
``u_thread.g_thread[15].u_source_gate.u_icg/SE``. That leaf drove 24 clock
gates from a BUFx3 and spanned 56 um when routed, where every leaf had
spanned 10 to 15 um at placement. The clock tree builder moves clock
gates, and in ``blend-scan-3`` 70 of the partition's 76 moved by more than
5 um, ``u_ucode.u_first_gate.u_icg`` by 61.3 um. The tree is therefore
built again in the clock tree stage, once the gates stand, and before setup
and hold repair. The placement build stays, so that placement repair works around a
finished tree rather than buffering the bare net itself. The target went
down to 80 ps and leaves to 30 um, because routed leaves read about twice
their estimated load.

With every level kept within 60 um (``blend-scan-2``) the routed partition
read 85.6 ps, but at the top (``slice-scan-1a``) the loads sit in groups
more than 60 um apart (the spine, the west strip and the channels). The
upper levels then barely narrowed, and the last 12 buffers were joined by
count into two nets across the die, which read 221.6 ps at placement::

    scan_en tree: level 3 has 14 buffers on 18 loads
    scan_en tree: level 4 has 12 buffers on 14 loads
    scan_en tree: level 5 has 2 buffers on 12 loads
    Error: place.tcl, 9 scan_en tree misses its slew target of 80 ps at scan_enable_branch_4_0/A

Branches are now grouped by count alone, and the repeaters keep each wire
within 60 um. The tree stage of the final runs reads::

    scan_en tree: 213 buffers and inverters taken out
    scan_en tree: level 0 has 184 buffers on 4411 loads
    scan_en tree: 4411 loads, 213 buffers (BUFx8_ASAP7_75t_R 18 BUFx6f_ASAP7_75t_R 165 ...), sized in 7 rounds, worst slew 79.8 ps at g_lane[0].u_fma.stage3_value[10]$_DFF_P_/SE
    scan_en tree: 4142 loads, 231 buffers (BUFx3_ASAP7_75t_R 11 BUFx2_ASAP7_75t_R 30 BUFx6f_ASAP7_75t_R 156 ...), sized in 6 rounds, worst slew 79.8 ps at u_resolve.g_skid[1].entry_data[14]$_DFF_P_/SE

Results
-------

``blend-scan-3`` is the partition and ``slice-scan-1`` the top, each
``make LEVEL=... THREADS=4 finish`` (with ``views`` for the partition) at
release 1.0 (7c8f92c) with the flow change that landed on main as 77b04a2.
The comment above the ``scan_enable_*`` settings was
written after the runs started. ``make LEVEL=rop_blend checks`` later
rebuilt the partition from global placement with it, and the final DEF came
out the same byte for byte (the hash that sign-off recorded). The floorplan
check passes on that placement at 54.9%. The top's placement, rebuilt by
the same command, reads 50.8% against the 54% +/- 3 target, the miss that
``clean-2`` already lists at 50.6%. The sign-off runs on
them are ``blend-scan-3s`` and ``slice-scan-1s``. The tree figures were read
on the final database with the flow's own extraction (``final.spef``), with the
case lifted, over every pin of the tree: the slew at its inputs, and each
driver's load against its Liberty limit. The sign-off lines are the worst
pin of the whole level in ``signoff run ... --only electrical``, which
passed 13 of 13 items at both levels. ``clean-2`` was read the same way on
its own final databases.

================================== ================== ================== ================== ==================
figure                             ``clean-2``        ``blend-scan-3``   ``clean-2``        ``slice-scan-1``
                                   partition          partition          top                top
================================== ================== ================== ================== ==================
tree loads                         4,411              4,411              4,142              4,142
tree buffers and inverters         285                213                245                231
buffers from port to deepest load  9                  6                  16                 10
tree slew at SS, worst (ps)        308.6              117.9              266.9              117.1
tree slew at FF, worst (ps)        163.5              92.4               163.0              78.1
tree load at SS, share of limit    42%                17%                37%                18%
tree load at FF, share of limit    48%                19%                40%                19%
sign-off slew at SS, whole level   0.3047 ns, tree    0.1971 ns, other   0.2599 ns, tree    0.2613 ns, other
cells, final                       27,962             27,796             21,581             21,048
setup at SS, flow's extraction     +20.7 ps           +19.6 ps           +75.5 ps           +99.6 ps
hold at FF, flow's extraction      +8.6 ps            +10.1 ps           +12.1 ps           +15.0 ps
================================== ================== ================== ================== ==================

The slew limit is 320 ps on every pin. The worst tree pins after the change
are ``scan_enable_branch_1_2/A`` in the partition, on a BUFx10 net of 8
loads with 185 um of routed wire, and ``scan_enable_branch_1_12/A`` at the
top. The partition's tree is 184 leaves, 27 branches, one repeater and the
port buffer (30.3 um2); the top's is 192 leaves, 28 branches, 10 repeaters
and the port buffer (30.5 um2). The slice has 4 x 27,796 + 21,048 =
132,232 cells against 133,429 in ``clean-2``. The partition's ``scan_en``
pin now loads the top with 0.78 fF in the slow view, against 11.40 fF.

Sign-off's worst slew is now on other nets at both levels
(``_37547_/C2`` in the partition, ``_16772_/Y`` at the top), which the
flow's repair does see. The clean-2 runs were made at eight threads and
these at four, so the cells, the slack and those other nets differ between
them for that reason as well.

Shift timing
------------

Sign-off's slack check passed 36 of 36 items at both levels on the same
layouts (``blend-scan-3s``, ``slice-scan-1s``, ``--only slack``), the top
timed with the partition's Liberty views. Shift runs at 100 MHz with
``scan_en`` held at 1, so its paths are the chains and the ports, and the
tree's own delay is timed in neither mode.

====================== =========== ================= =========== =================
slack                  ``clean-2`` ``blend-scan-3s`` ``clean-2`` ``slice-scan-1s``
                       partition   partition         top         top
====================== =========== ================= =========== =================
shift setup at SS      +4.768 ns   +4.770 ns         +4.405 ns   +4.429 ns
shift hold at SS       +30.4 ps    +29.9 ps          +47.2 ps    +49.5 ps
shift setup at FF      +4.866 ns   +4.870 ns         +4.680 ns   +4.690 ns
shift hold at FF       +7.8 ps     +10.0 ps          +14.8 ps    +13.8 ps
functional setup at SS +18.3 ps    +19.7 ps          +65.7 ps    +121.3 ps
functional hold at FF  +7.8 ps     +10.0 ps          +14.8 ps    +13.8 ps
====================== =========== ================= =========== =================

The worst shift paths are ``scan_in[3]`` to ``u_port.reset_n$_DFF_P_/SI``
in the partition and the output ``rsv_data[4]`` at the top for setup, and
a chain step into an ``SI`` pin at both levels for hold.

Release 1.1
-----------

The same script ran on main at commit c84445e, which carries the SRAM clock
gates, the new clock tree and hold repair, and this change
(``blend-scan-4`` and ``slice-scan-2``, ``make LEVEL=... THREADS=4
finish``). It took in the 5 new gates of the partition and the 24 of the top
as loads with no change of settings. The routed trees read as follows on
the flow's extraction, and sign-off's electrical check passed 13 of 13
items at both levels with its worst slew on other nets (``blend-scan-4s``,
``slice-scan-2s``).

================================== ================== ==================
figure                             ``blend-scan-4``   ``slice-scan-2``
                                   partition          top
================================== ================== ==================
tree loads                         4,416              4,166
tree buffers                       217                235
tree slew at SS, worst (ps)        93.7               100.3
tree slew at FF, worst (ps)        64.8               61.8
tree load, share of limit          16% SS, 18% FF     17% SS, 19% FF
sign-off slew at SS, whole level   0.2014 ns, other   0.254 ns, other
cells, final                       28,017             19,514
setup at SS, flow's extraction     +30.7 ps           +102.0 ps
hold at FF, flow's extraction      +9.0 ps            +8.4 ps
================================== ================== ==================

Not checked
-----------

Only sign-off's ``electrical`` and ``slack`` checks ran on these layouts.
No whole sign-off run, no own check (flat timing, clocks, budgets, scan
shift, four-state) and no equivalence run was made on them. The scan enable
itself is untimed in both modes, so how fast it switches between shift and
capture is not judged by any check. On release 1.1 only the two builds
and the electrical check were run, and no slack check.
