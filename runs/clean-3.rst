Closing rebuild and sign-off of release 1.1
===========================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit c84445e, with an empty build folder, an empty home folder and the
locked files beside the clone, so that sign-off's lock check compared them.
It synthesized both levels, took them to GDS, ran the sign-off command on
the partition and then on the top, and then every own check. It took
57 minutes 38 seconds and exited 0. Its figures are the ones now in
``runs/signoff.csv``, and the clock latency table in
``doc/clock_latency.rst`` comes from it.

::

    SIGNOFF PASS rop_blend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  power        3 of 3 items passed, 616 s
            note: each rop_blend counts with the 12.09 mW of its own run
    PASS  ir           2 of 2 items passed, 768 s
            note: static, with ideal supplies: VDD at the 192 points of power.sources; VSS at the 224 points of power.sources
    PASS  drc          3 of 3 items passed, 1721 s
            note: the deck ran on 111 of the die's 551 windows; --seed draws others
    SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    own checks failed: none

Commit c84445e carries the SRAM clock gates (RTL 57576df), the gates in the
clock trees and the taps brought back after repair
(``runs/slice-gates-1.rst``), the designed ``scan_en`` tree
(``runs/slice-scan-1.rst``), the top's hold repair at 10 ps with 10 ps more
on the input ports (``runs/slice-hold-1.rst``) and the routed hold floor.
The trials of the three records each ran on part of the change. From this
commit itself only ``blend-scan-4`` and ``slice-scan-2`` were built before
the closing run, for the ``scan_en`` tree.

Figures
-------

================================ ================== ==================
figure                           partition          top
================================ ================== ==================
setup at SS (sign-off)           +35.1 ps           +118.9 ps
hold at FF (sign-off)            +8.1 ps            +6.7 ps
cells after synthesis            24,619             14,074
placed cells                     28,017             19,514
cell area                        4,019.8 um2        3,024.5 um2
die area                         9,816.4 um2        52,364 um2
power on the workload (TT)       12.09 mW           104.6 mW in all
static drop, worst rail          0.13%              0.93% VDD (6.5 mV), 0.88% VSS (6.2 mV)
mutants, all and control         30/30, 20/20       27/30, 20/20
coverage, lines and branches     100%, 100%         100%, 100%
================================ ================== ==================

The top's 104.6 mW hold four partitions at 12.09 mW each and 56.3 mW of its
own, 48.3 mW of it in its twelve SRAMs with their locked power. In
``clean-2`` the slice drew 172.5 mW (``runs/power-1.rst`` splits both by
SRAM group). The top's three surviving mutants are those of ``clean-2``
(``runs/signoff-bench-3.rst``). Mutant 4, an inverted bit of the retired
tag, was proved to change no output here as in ``clean-2``. In a bench run
at commit 57576df on a busy machine the same proof was not settled within
sign-off's time and the mutant counted as a survivor (26 of 30, at the bar).

====================== =====================================================================
own check              result
====================== =====================================================================
``check-flat``         setup +40.4 ps at SS, hold +7.3 ps at FF, both modes; tile reads at
                       least +333.7 ps at SS, tile writes +238.5 ps; tile write hold at
                       least +117.2 ps at FF
``check-clocks``       insertion 458.3 ps SS, 266.8 ps FF; skew 45.0 ps SS, 30.3 ps FF;
                       tile-bank pins 384.0 to 390.2 ps at SS against the partitions' mean
                       of 413.2 ps, 220.9 to 224.2 ps at FF against 240.2 ps
``check-budgets``      met at SS and FF
``check-vt``           SLVT 11.7% partition, 3.4% top, 10.5% slice
``check-hold``         hold buffers 2.34% partition (1,223), 2.02% top (765), 2.29% slice
``check-congestion``   no overflow; M6 at most 11.2% used over a partition
``check-scan``         all 22 chains shift
``check-four-state``   no unknown control output after reset, RTL and netlists
====================== =====================================================================

Scan shift at 100 MHz, from sign-off's slack check: the partition has
+4,785.1 ps of setup at SS and +4,874.9 ps at FF, with +23.7 ps of hold at
SS and +8.1 ps at FF (the partition's figures as its release run read them
on the same layouts); the top has +4,460.2 ps and +4,719.5 ps of setup and
+34.5 ps and +6.7 ps of hold. Sign-off's electrical check, which judges
slew and capacitance on every net the timer gives a slew, passed at both
levels. ``make report-scan-enable`` read the ``scan_en`` tree itself on
these layouts with the case lifted, on the flow's own extraction, and gave
the figures of ``blend-scan-4`` and ``slice-scan-2`` (``runs/slice-scan-1.rst``)::

    scan_en tree: 4416 loads, 217 buffers and inverters, 6 deep
    scan_en tree slow: worst slew 93.7 ps at scan_enable_leaf_59/A (limit 320), worst load 30.18 fF at scan_enable_leaf_23/Y, 16% of its limit
    scan_en tree: 4166 loads, 235 buffers and inverters, 9 deep
    scan_en tree slow: worst slew 100.3 ps at scan_enable_branch_2_3/A (limit 320), worst load 31.58 fF at scan_enable_branch_2_1/Y, 17% of its limit

The first pair of lines is the partition, the second the top. At FF the
worst slews are 64.8 ps and 61.8 ps.

The floorplan check passes on the partition at 54.8% placed. On the top it
fails as in ``clean-2``: 50.8% of the top's own area placed, against
54% +/- 3, and 51.3% routed. It is listed in ``signoff/pending``.

Before and after
----------------

==================================== ================= =================
figure                               ``clean-2`` (1.0) ``clean-3`` (1.1)
==================================== ================= =================
slice power, workload at TT          172.5 mW          104.6 mW
partition power                      22.99 mW          12.09 mW
top drop, VDD and VSS                1.74%, 1.54%      0.93%, 0.88%
top hold buffers                     2,698 (6.72%)     765 (2.02%)
top placed cells                     21,581            19,514
slice placed cells                   133,429           131,582
top hold at FF, sign-off and flat    +14.8, +7.8 ps    +6.7, +7.3 ps
top setup at SS                      +65.7 ps          +118.9 ps
insertion at SS                      483.2 ps          458.3 ps
skew at SS                           57.7 ps           45.0 ps
==================================== ================= =================

After the run
-------------

The release runs, the hand-off, the power check on ``rate_n3`` and two more
DRC draws at each level ran afterwards in the same clone. ``signoff run
signoff/NAME.toml --release`` gave SIGNOFF PASS for ``rop_blend`` (29
checks, ``blend-release-3``) and ``rop_slice`` (30 checks, the record among
them, ``slice-release-3``), one run at a time. The draws with seeds 2 and 3
passed on both levels (``blend-drc-4``, ``blend-drc-5``, ``slice-drc-4``,
``slice-drc-5``), the top's two side by side at six threads each. The partition's
release run wrote into ``build/signoff/rop_blend``, the closing run's own
report folder, so the partition's closing report was replaced by the
release run's on the same layouts. Its figures were compared with the ones
that the closing run recorded, by the release run's record check. The top's
closing report was copied aside first, and the top's release run had a
folder of its own.

Repeat on another machine (``clean-3r``)
----------------------------------------

The same command ran again on a replaced machine (15 cores), in a fresh
clone of commit 231f273 with an empty build folder, an empty home folder and
the locked files beside it. Commits after c84445e change documents, run
records, one report target outside the flow and the ``rate_n3`` variant,
so the flow's inputs were those of ``clean-3``. It exited 0 after 27 minutes
12 seconds, with SIGNOFF PASS for ``rop_blend`` (28 checks) and
``rop_slice`` (29 checks), and own checks failed: none. Its ``--record``
left ``runs/signoff.csv`` unchanged, so every recorded figure equals
``clean-3``'s to the last digit: setup +35.1 and +118.9 ps, hold +8.1 and
+6.7 ps, power 12.092 and 104.64 mW, cell area 4,019.8 and 3,024.5 um2. The
mutants came out as in ``clean-3``: 30 of 30 and 20 of 20 on the partition;
27 of 30 and 20 of 20 on the top, with mutant 4 proved equivalent and
mutants 5, 6 and 20 the survivors named above. The own checks gave the same
flat timing, insertion (458.3 and 266.8 ps), skew (45.0 and 30.3 ps) and hold
buffer shares (2.34% and 2.02%).

Before it, ``.ci/run`` on a fresh clone of 231f273 with an empty home
folder (``ci-dry-5``) printed ``ci: 6 passed, 0 failed`` in 6 minutes 2
seconds.
