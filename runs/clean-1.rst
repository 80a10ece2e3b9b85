Rebuild and sign-off from a clean checkout
==========================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit bc4b62e, with an empty build folder. It synthesized both levels,
took them to GDS, ran the sign-off command on the partition and then on the
top, and then every own check. It took 68 minutes 55 seconds and exited 0.
Its runs are ``blend-synth-4``, ``blend-final-5``, ``slice-final-4``,
``blend-signoff-5`` and ``slice-signoff-4`` in ``runs/runs.csv``, and its
figures are the ones now in ``runs/signoff.csv``. The partition's GDS,
netlist and timing views came out byte for byte equal to those of the
earlier build of the same inputs in the working tree.

::

    SIGNOFF PASS rop_blend: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    OPEN  power        0 of 1 items passed, 880 s
    OPEN  ir           0 of 1 items passed, 880 s
            error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
    PASS  drc          3 of 3 items passed, 2361 s
    SIGNOFF OPEN rop_slice (not signed off): 26 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    own checks failed: none

The lock check had nothing to compare in the clone, which has no copy of
the locked limits beside it. The record check only wrote its figures, as
``--record`` asks.

Figures
-------

============================================ =================== ===================
figure                                       partition           top
============================================ =================== ===================
setup at SS (sign-off)                       +18.3 ps            +103.0 ps
hold at FF (sign-off)                        +7.8 ps             +8.2 ps
cells after synthesis                        24,506              14,074
placed cells                                 27,962              29,337
cell area                                    4,000.8 um2         3,811.2 um2
power on the workload                        22.99 mW            not run
static drop                                  0.29%               not run (see below)
============================================ =================== ===================

============================================ ==================================================
own check                                    result
============================================ ==================================================
``check-flat``                               setup +33.3 ps at SS, hold +7.8 ps at FF; tile reads +287.8 ps, writes +226.4 ps
``check-clocks``                             insertion 477.3 ps SS, 274.1 ps FF; skew 82.2 ps SS, 50.7 ps FF
``check-budgets``                            pass at SS and FF
``check-vt``                                 SLVT 9.6% partition, 11.6% top, 10.0% slice
``check-hold``                               hold buffers 2.46% partition, 4.00% top, 2.76% slice
``check-congestion``                         no overflow; M6 at most 11.4% used over a partition
``check-scan``                               4 x 1,084 (1,083) a partition, 6 x 663 (661) at the top
``check-four-state``                         no unknown control output after reset, RTL and netlists
``check-ir``                                 1.73% on VDD, 1.32% on VSS, against 2.0%
============================================ ==================================================

Open
----

The top's power and drop checks cannot start, because the locked limits
give the 256x64 SRAM a macro power at the top, where it is no macro of the
layout. ``check-ir`` stands in for the drop. The top's power was not
measured on the workload, so the top's own cells enter ``check-ir`` at the
timer's default activity.

The testbench gained two directed sections after this run (commits de5d1e1
and a16d2b3), which change no design file. The bench, coverage, mutants and
gate-level runs were repeated on them, see ``doc/signoff``.
