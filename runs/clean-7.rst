Closing rebuild and sign-off of release 2.0
===========================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit 764f65e, with an empty build folder, an empty home folder and the
locked files beside the clone. It built both levels at 1.111 ns from the
RTL to GDS, signed them off and ran every own check on the final slice. It
took 28 minutes on the 15-core machine and exited 0. ``runs/signoff.csv``
took its figures, and ``doc/clock_latency.rst`` comes from this run::

    SIGNOFF PASS rop_blend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FLAT TIMING PASS func SS setup      worst setup slack 19.2 ps
    FLAT TIMING PASS func FF hold       worst hold slack 7.4 ps
    COUPLING BOUND func FF hold: nominal 7.4 ps, factor 0 3.8 ps, late 2 and early 0 -55.7 ps
    COUPLING HOLD PASS (at least 0 at every endpoint at FF)
    own checks failed: none

The flow is that of the trial (``runs/trial20-1.rst``) with the coupling
hold margin on every path into and out of the ingress registers. A second
fresh clone of e6df934, whose only change is the digest, rebuilt the top
(``make LEVEL=rop_slice THREADS=8 finish``, run ``rebuild20-1``) and compared
it with the digest that ``make digest`` wrote from this run::

    compare eco/rop_slice_2.0.digest.json: 0 differences not allowed, 0 allowed: PASS

Figures
-------

============================================ ======================= =======================
figure                                       ``clean-6`` (1.25 ns)   ``clean-7`` (1.111 ns)
============================================ ======================= =======================
setup at SS, partition                       +24.3 ps                +6.6 ps
setup at SS, top                             +105.2 ps (+90.2 fixed) +2.9 ps
setup at SS, flat                            +24.1 ps                +19.2 ps
hold at FF, partition                        +9.3 ps                 +7.5 ps
hold at FF, top and flat                     +6.8 ps                 +8.3 ps, +7.4 ps
hold at FF, coupling left out (flat)         -16.3 ps                +3.8 ps
setup at SS, coupling doubled (flat)         -12.9 ps                -22.6 ps (not a gate)
power, partition and slice                   12.29 mW, 105.67 mW     14.00 mW, 119.68 mW
static drop, partition and top               0.16%, 0.95%            0.14%, 1.08%
insertion delay, SS and FF                   497.6 ps, 279.5 ps      492.5 ps, 283.2 ps
skew, SS and FF                              65.2 ps, 43.2 ps        64.8 ps, 49.3 ps
SRAM input slew, worst                       134.9 ps                124.9 ps
SLVT, partition, top, slice                  8.0%, 1.0%, 6.9%        18.5%, 7.7%, 16.7%
hold buffers, partition, top, slice          2.40%, 1.97%, 2.33%     2.53%, 4.51%, 2.86%
utilization, partition and top (placed)      55.4%, 51.8%            56.1%, 51.9%
cells synthesized, partition and top         24,603, 14,176          25,141, 14,197
cells placed and routed, partition and top   28,665, 20,269          29,702, 22,855
scan chains, partition and top               1,093 to 1,095, 674     1,093 to 1,095, 670 to 675
============================================ ======================= =======================

Cell counts include the spares (516 a partition, 744 at the top). The
partition's worst path is ``tile_rd_data[42]`` behind three hold buffers,
and the top's is ``kill_tag[3]``, whose register stands beside its pin and
is clocked 74 ps before the reference register at SS. Both leave under
10 ps. The partition draws 1.71 mW more than in 1.4, of which the macro
power's scaling to 900 MHz is 0.77 mW.

What was not run here
---------------------

After this run, in the same clone, the DRC draws with seeds 1 to 5 passed
on both layouts (``blend-drc-8`` to ``-12``, ``slice-drc-8`` to ``-12``, about
14 minutes a draw at the top at ``-j 6``). ``make handoff`` (``handoff-8``)
and ``make handoff-check`` passed: the abstract equals release 1.4's record
in every statement, and every port reads back within 5 ps of flat timing.
``make handoff-check-selftest`` still fails the folder with the slow model as
the fast one and the abstract with ``frag_valid`` moved one track. Then, in
the same clone brought to commit bb6dc24 (records, documents and pictures
only since 764f65e), ``signoff run signoff/NAME.toml --release -j 8`` ran
once for each level, each with its own ``--out`` and an empty home folder::

    SIGNOFF PASS rop_blend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

(``blend-release-7``, 8 minutes, and ``slice-release-7``, 18 minutes). Both
compared their figures with this run's record. The hold bound covers coupling inside each level only,
as in 1.4. The setup bound is an analysis. Its worst paths are the kill
inputs and the partition's tile reads, which have under 10 ps of nominal
slack, and it is not a gate of this release.
