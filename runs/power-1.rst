Power by SRAM group, on the workload and on rate_n3
=====================================================

Release 1.1 gates every SRAM clock pin, and the plan's estimate of what that
saves is given by SRAM group (the specification, section Release 1.1: SRAM
clock gating). We split sign-off's power of release 1.0 into the same groups,
on the workload and on the bench's three-instruction run ``test=rate_n3``, so
that the rebuild of 1.1 can be compared group by group.

What was run
------------

The workload figures are those of the closing run ``clean-2``, read again
from its sign-off reports. Nothing was rerun for them.

For ``rate_n3`` we ran sign-off's power check alone on the layouts of
``clean-2`` (commit 7b87c97), in that clean clone, with the two
configuration variants ``signoff/rop_blend.rate_n3.toml`` and
``signoff/rop_slice.rate_n3.toml`` copied in beside the tracked files. Each
variant includes the main configuration and adds only ``[power] workload``,
and its name (``rop_blend-rate_n3``, ``rop_slice-rate_n3``) keeps its reports
apart from the main ones::

    signoff run signoff/rop_blend.rate_n3.toml --only power -j 2 --out build/signoff/rop_blend-rate_n3
    PASS  power        3 of 3 items passed, 683 s
    figures: power_mw=23.268

    signoff run signoff/rop_slice.rate_n3.toml --only power -j 2 --out build/signoff/rop_slice-rate_n3
    PASS  power        3 of 3 items passed, 407 s
    figures: power_mw=170.38

These are runs ``power-n3-1.0-blend`` and ``power-n3-1.0-slice``. Both
report 100% of the pins annotated and run ``clk`` at 1.25 ns. Then
``checks/power_groups.py`` (``make check-power-groups``) split the reports
of ``clean-2`` and those of the two new runs, and passed on both pairs, with
the groups adding up to sign-off's ``power_mw`` at both levels.

The top's variant needs the partition's own figure
---------------------------------------------------

At the top, sign-off counts each partition copy with the power of the
partition's sign-off report, which it finds by the macro's name in
``build/signoff/rop_blend``. A quick ``--only levels`` of the top's variant
confirmed it::

    {'name': 'rop_blend', 'status': 'pass', 'text': 'build/signoff/rop_blend/report.json says PASS'}

That report is the main run on the workload, so the variant would have
counted 22.99 mW a partition on ``rate_n3`` and come out 1.12 mW low. A
second ``[[macro]]`` entry with a ``report`` key does not help, because
sign-off takes it for a separate macro. The top's variant therefore sets
``power.macro_mw.rop_blend`` to the partition variant's ``power_mw`` on the
same layouts (23.2678 mW, ``power-n3-1.0-blend``). That figure must be
renewed from the partition's run whenever the partition's layout changes.
The split script catches a stale figure, because the groups then no longer
add up to the top's ``power_mw``. With the workload partition beside the
``rate_n3`` top it stops with::

    POWER GROUPS FAIL rop_slice: groups add to 173.666 mW with the partition at 23.268 mW, sign-off reads 172.543 mW

How the reports show the SRAMs
------------------------------

``power/instances.tsv`` holds each instance's internal, switching and
leakage power from its Liberty, and ``total_w`` is their sum. The locked
macro power (1.8 mW for a 128x64, 1.2 mW for a 64x64, 1.5 mW for the
256x64) is not in it. Sign-off adds it to ``power_mw`` and to
``macro_power_mw``. At the top, the four ``u_blend_*`` rows read zero, and
each copy's power enters ``power_mw`` and ``macro_power_mw`` from the
partition. So the partition's 16.25 mW of ``macro_power_mw`` are its three
SRAMs (11.15 mW of Liberty and 5.1 mW locked), and the top's 164.57 mW are
its twelve SRAMs, their locked power and the four partitions. The SRAM
clock pins count in ``macro_power_mw``, never in ``clock_power_mw``, which
holds only the cells of the clock trees.

The kit's views charge almost all of an SRAM's internal power to its clock
pins, so the macros' internal power stands for the plan's clock-pin figure.
A group's total adds the macros' Liberty power, their locked power, its
clock gates (none in 1.0) and the wrapper's other cells (write-mask tie
cells and the macro's clock buffer, about 0.024 mW each).

Results
-------

All figures in mW at TT, from ``clean-2`` (workload) and ``power-n3-1.0-*``
(``rate_n3``). Each rests on the SRAMs' typical-only Liberty and the locked
macro power, and on activity without cell delays, so they are estimates.

SRAM clock pins (the macros' internal power) against the plan:

========================== ======== ======== ======== ======== =========== ===========
group                      plan 1.0 workload rate_n3  plan 1.1 workload    rate_n3
                                    1.0      1.0               1.1         1.1
========================== ======== ======== ======== ======== =========== ===========
register-file copies, 8    34.4     34.43    34.44    about 0  0.00        21.17
microcode, 4               8.6      8.61     8.61     about 0  0.01        5.77
tile banks, 8              34.4     34.51    34.46    about 17 16.78       6.94
color queue, 4             17.2     17.25    17.22    about 15 10.70       9.59
all 24                     94.6     94.80    94.73    about 32 27.49       43.47
========================== ======== ======== ======== ======== =========== ===========

Power by level and group (group totals with locked power, gates and wrapper
cells):

=================================== ======== ======== ============ =========== ===========
figure                              workload rate_n3  plan 1.1     workload    rate_n3
                                    1.0      1.0                   1.1         1.1
=================================== ======== ======== ============ =========== ===========
**partition, one copy**
register-file copies, 2             12.51    12.60                 3.87        9.28
microcode, 1                        3.80     3.80                  1.64        3.09
SRAM clock gates                    none     none                  0.00        0.00
other cells                         6.68     6.87                  6.58        6.78
partition ``power_mw``              22.99    23.27    about 12     12.09       19.15
sign-off ``clock_power_mw``         1.24     1.23                  1.12        1.16
sign-off ``macro_power_mw``         16.25    16.33                 5.49        12.30
**top, own instances**
tile banks, 8                       50.20    50.10                 32.46       22.51
color queue, 4                      22.71    22.67                 16.17       15.04
SRAM clock gates                    none     none                  0.03        0.02
other cells                         7.68     4.54                  7.64        4.50
top without partitions              80.59    77.31                 56.27       42.04
sign-off ``clock_power_mw``         1.44     1.17                  1.41        1.07
sign-off ``macro_power_mw``         164.57   165.55                96.71       113.95
**slice**
register-file copies, 8             50.06    50.38                 15.49       37.12
microcode, 4                        15.18    15.19                 6.55        12.36
tile banks, 8                       50.20    50.10                 32.46       22.51
color queue, 4                      22.71    22.67                 16.17       15.04
other cells                         34.39    32.04                 33.96       31.63
slice ``power_mw``                  172.54   170.38   about 112    104.64      118.66
=================================== ======== ======== ============ =========== ===========

In 1.0 every SRAM clock pin toggles in every cycle, so the clock pins cost
the same on both runs. The 44 pins at 2.152 mW give 94.69 mW, which the
plan rounds to 94.6, and the other 0.11 mW is internal power of the tile
banks' and queue's other pins. On the workload the register files' read
data never toggle (their switching power is zero), as the plan expects of
one-instruction programs. On ``rate_n3`` they do, and each partition's
register files draw 0.08 mW more. The top's own cells fall from 7.68 to
4.54 mW because quads arrive at a third of the workload's rate, while a
partition's other cells rise from 6.68 to 6.87 mW with the longer programs.
The slice reads 2.16 mW less on ``rate_n3`` than on the workload.

Release 1.1
-----------

The 1.1 columns come from ``clean-3``, split again with
``make check-power-groups`` on its reports (the partition's as rewritten by
its release run on the same layouts, ``blend-release-3``, whose record
check matched the closing run's figures), and from the same two power
checks on its layouts, run in its clean clone after it::

    signoff run signoff/rop_blend.rate_n3.toml --only power -j 2 --out build/signoff/rop_blend-rate_n3
    PASS  power        3 of 3 items passed, 850 s
    figures: power_mw=19.154

    signoff run signoff/rop_slice.rate_n3.toml --only power -j 2 --out build/signoff/rop_slice-rate_n3
    figures: power_mw=118.66

These are ``power-n3-1.1-blend`` and ``power-n3-1.1-slice``, the second with
``power.macro_mw.rop_blend`` set to 19.1542 mW from the first. Both splits
passed::

    POWER GROUPS PASS slice 104.64 mW, partition 12.09 mW
    POWER GROUPS PASS slice 118.66 mW, partition 19.15 mW

On the workload the gated clock pins draw 27.49 mW in place of 94.80 mW,
against the plan's 32. The register files and the microcode macro take no
edge at all with one-instruction programs, as the plan expects. The tile
banks come out at 16.78 mW, as planned (each pair takes one read and one
write a cycle), and the color queue at 10.70 mW, below the plan's 15. We did
not trace that difference to the queue's read and write pins. The slice draws 104.64 mW against the plan's 112 and
the goal of 130, and a partition 12.09 mW against 12 and 15.

On ``rate_n3`` the gates save less, as expected: the register files and the
microcode macro are busy in most cycles (21.17 and 5.77 mW), and the slice
draws 118.66 mW, from 170.38 mW in 1.0. The tile banks draw less than on
the workload, since quads arrive at a third of its rate.

What was not run
----------------

Only the power check ran on ``rate_n3``, for either release. The drop
check was not run on that activity, and no other check was repeated. The
commands, from a clean checkout after ``make signoff``::

    signoff run signoff/rop_blend.rate_n3.toml --only power -j 2 --out build/signoff/rop_blend-rate_n3
    # set power.macro_mw.rop_blend in signoff/rop_slice.rate_n3.toml to the power_mw just read
    signoff run signoff/rop_slice.rate_n3.toml --only power -j 2 --out build/signoff/rop_slice-rate_n3
    make check-power-groups
    make check-power-groups POWER_BLOCK=build/signoff/rop_blend-rate_n3 POWER_TOP=build/signoff/rop_slice-rate_n3
