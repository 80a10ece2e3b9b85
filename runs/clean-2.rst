Closing rebuild and sign-off from a clean checkout
==================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit 7b87c97, with an empty build folder and an empty home folder. It
synthesized both levels, took them to GDS, ran the sign-off command on the
partition and then on the top, and then every own check. It took
63 minutes 31 seconds and exited 0. Its figures are the ones now in
``runs/signoff.csv``, and the excerpts in ``doc/signoff/`` come from it.

::

    SIGNOFF PASS rop_blend: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS  ir           2 of 2 items passed, 1232 s
            note: static, with ideal supplies: VDD at the 192 points of power.sources; VSS at the 224 points of power.sources
    PASS  drc          3 of 3 items passed, 2710 s
            note: the deck ran on 111 of the die's 551 windows; --seed draws others
    SIGNOFF PASS rop_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    own checks failed: none

Two earlier attempts
--------------------

The first attempt, at commit 1cff7eb, was stopped during the partition's
sign-off, because the top built from the same inputs in the working tree
missed the partitions' ``done_*`` hold budgets by up to 8.4 ps
(``check-budgets`` at FF). The top's repair now also takes each ``-min``
budget as a path constraint (``runs/slice-cells-1.rst``).

The second, ``clean-2a`` at commit e83320f, ran to the end in 60 minutes and
exited 2. The partition passed sign-off. The top failed its drop check on
VDD by 0.13 mV at a partition::

    FAIL  ir           1 of 2 items passed, 642 s
            fail drop/VDD: 2.0181 % (at most 2), 14.1 mV at u_blend_se (222.522, 44.304)
    SIGNOFF FAIL rop_slice (not signed off): 27 passed; failed: ir

and flat timing missed hold by 1.0 ps at FF on the input ``rst_n``, where
sign-off's own top-level timing read +1.2 ps::

    worst hold slack -1.0 ps, total negative -1.0 ps, 1 endpoints violated
    own checks failed: check-flat

M7 now runs every 5.4 um (``runs/slice-ir-11.rst``), and the top's hold
margin is 20 ps in place of 10 (the specification, section Clock).

The run's partition part built both levels' stages in order. A script meant
to follow the run (the hand-off, the pictures, a third DRC draw and the
release runs) was started with it by mistake, in the same clone, because it
waited for a line that make had already printed. Its ``make handoff`` took
the top from synthesis to GDS while the partition was being signed off, so
the run's own make found the top's stages up to date. Both come from the
same commit and the same rules, and the stages repeat exactly at eight
threads. The release runs that the script started are described in the
README, section Release 1.0.

Figures
-------

================================ ================== ==================
figure                           partition          top
================================ ================== ==================
setup at SS (sign-off)           +18.3 ps           +65.7 ps
hold at FF (sign-off)            +7.8 ps            +14.8 ps
cells after synthesis            24,503             14,074
placed cells                     27,962             21,581
cell area                        4,000.8 um2        3,148.5 um2
die area                         9,816.4 um2        52,364 um2
power on the workload (TT)       22.99 mW           172.5 mW in all
static drop, VDD                 0.29%              1.74%, 12.1 mV
static drop, VSS                 0.23%              1.54%, 10.8 mV
mutants, all and control         30/30, 20/20       27/30, 20/20
coverage, lines and branches     100%, 100%         100%, 100%
================================ ================== ==================

The top's worst drop nodes are ``u_blend_se`` on VDD and ``u_blend_sw`` on
VSS.

====================== =====================================================================
own check              result
====================== =====================================================================
``check-flat``         setup +33.3 ps at SS, hold +7.8 ps at FF, both modes; tile reads at
                       least +300.6 ps at SS, tile writes +276.5 ps; tile write hold at
                       least +98.5 ps at FF
``check-clocks``       insertion 483.2 ps SS, 272.9 ps FF; skew 57.7 ps SS, 39.9 ps FF; the
                       twelve spine SRAMs 14 to 33 ps before the partitions' mean at SS and
                       11 to 25 ps before it at FF
``check-budgets``      met at SS and FF
``check-vt``           SLVT 9.6% partition, 2.7% top, 8.5% slice
``check-hold``         hold buffers 2.46% partition, 6.72% top, 3.16% slice
``check-congestion``   no overflow; M6 at most 11.4% used over a partition
``check-scan``         all 22 chains shift
``check-four-state``   no unknown control output after reset, RTL and netlists
====================== =====================================================================

The floorplan check, which CI runs on the partition, passes there at 54.8%
placed. On the top it fails: 50.6% of the top's own area placed, against
54% +/- 3, and 53.3% routed. It is listed in ``signoff/pending``.

The lock check had nothing to compare in the clone, which has no copy of the
locked limits beside it, and the record check only wrote its figures.
