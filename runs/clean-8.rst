Closing rebuild and sign-off of release 2.0, with the hold trim
===============================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit 095de30, with an empty build folder, an empty home folder and the
locked files beside the clone. It built both levels at 1.111 ns from the
RTL to GDS, signed them off and ran every own check on the final slice. It
took 34 minutes on the 15-core machine and exited 0. ``runs/signoff.csv``
took its figures; the clock latency table it wrote is equal to the
committed one::

    SIGNOFF PASS rop_blend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    COUPLING BOUND func SS setup: nominal 28.9 ps, factor 2 -22.6 ps, late 2 and early 0 -76.8 ps
    COUPLING BOUND func FF hold: nominal 7.4 ps, factor 0 3.8 ps, late 2 and early 0 -55.7 ps
    COUPLING HOLD PASS (at least 0 at every endpoint at FF)
    own checks failed: none

The only change from ``clean-7`` is the finish stage's hold trim at the top
(``flow/hold_trim.tcl``, specification, section Release 2.0, Closure). On
the extracted routed top, after the routed repair, it took out 15 hold
buffers, one on each of 15 kill inputs, and routed those nets again; the
other eight kill inputs had met the closure margin or had no room under the
25 ps of hold that the trim keeps (``build/rop_slice/hold_trim.rpt``). The
partition's final DEF and netlist are byte-identical to ``clean-7``'s, and
the top's final DEF differs from ``clean-7``'s only in the 15 nets that
lost a buffer.

A second fresh clone of 143639a, whose build inputs are those of 095de30,
rebuilt the top (``make LEVEL=rop_slice THREADS=8 finish``, 5 minutes, run
``rebuild20-2``) and compared it with the digest that ``make digest`` wrote
from this run::

    compare eco/rop_slice_2.0.digest.json: 0 differences not allowed, 0 allowed: PASS

Figures
-------

========================================== ======================= ========================== ==========================
figure                                     ``clean-6`` (1.25 ns)   ``clean-7`` (1.111 ns)     ``clean-8`` (1.111 ns)
========================================== ======================= ========================== ==========================
setup at SS, partition                     +24.3 ps                +6.6 ps                    +6.6 ps
setup at SS, top                           +105.2 ps (+90.2 fixed) +2.9 ps                    +14.4 ps
setup at SS, flat                          +24.1 ps                +19.2 ps                   +28.9 ps
hold at FF, partition                      +9.3 ps                 +7.5 ps                    +7.5 ps
hold at FF, top and flat                   +6.8 ps                 +8.3 ps, +7.4 ps           +8.3 ps, +7.4 ps
hold at FF, coupling left out (flat)       -16.3 ps                +3.8 ps                    +3.8 ps
setup at SS, coupling doubled (flat)       -12.9 ps                -22.6 ps (not a gate)      -22.6 ps (not a gate)
power, partition and slice                 12.29 mW, 105.67 mW     14.00 mW, 119.68 mW        14.00 mW, 119.68 mW
static drop, partition and top             0.16%, 0.95%            0.14%, 1.08%               0.14%, 1.08%
insertion delay, SS and FF                 497.6 ps, 279.5 ps      492.5 ps, 283.2 ps         492.5 ps, 283.2 ps
skew, SS and FF                            65.2 ps, 43.2 ps        64.8 ps, 49.3 ps           64.8 ps, 49.3 ps
SRAM input slew, worst                     134.9 ps                124.9 ps                   124.9 ps
SLVT, partition, top, slice                8.0%, 1.0%, 6.9%        18.5%, 7.7%, 16.7%         18.5%, 7.6%, 16.7%
hold buffers, partition, top, slice        2.40%, 1.97%, 2.33%     2.53%, 4.51%, 2.86%        2.53%, 4.47%, 2.86%
utilization, partition and top (placed)    55.4%, 51.8%            56.1%, 51.9%               56.1%, 51.9%
cells synthesized, partition and top       24,603, 14,176          25,141, 14,197             25,141, 14,197
cells placed and routed, partition and top 28,665, 20,269          29,702, 22,855             29,702, 22,840
scan chains, partition and top             1,093 to 1,095, 674     1,093 to 1,095, 670 to 675 1,093 to 1,095, 670 to 675
========================================== ======================= ========================== ==========================

Cell counts include the spares (516 a partition, 744 at the top). The top's
worst setup path is now ``kill_tag[4]``, one of the kill inputs that the
trim left alone, at +14.4 ps; ``kill_tag[3]``, the worst of ``clean-7`` at
+2.9 ps, gave back one buffer. The partition's worst is still ``tile_rd_data[42]`` behind three hold
buffers.

Under the coupling bound the worst setup path is the same as in
``clean-7``: a partition's tile write into a tile bank
(``u_blend_nw/u_port.tile_wr_data[19]`` to ``u_bank_3_high``), +179.7 ps
nominal and -22.6 ps with every coupling capacitance counted twice. The
resolve outputs ``rsv_data[243]`` and ``rsv_data[46]`` now follow at -15.7
and -12.5 ps (+109.1 and +118.6 ps nominal). They were not among the ten
worst of ``clean-7``, although their routes are unchanged; the cause was
not traced. The bound is an analysis, not a gate. The kill inputs read
+28.9 ps nominal and +33.3 ps at factor 2 flat. ``clean-7``'s record wrongly
named the kill inputs and the partition's tile reads as the bound's worst
paths; they were its worst nominal paths.

After the run
-------------

In the same clone, after the run:

* ``make digest`` wrote ``eco/rop_slice_2.0.digest.json`` from this run's
  top (committed in 143639a), and the second clean build above compared
  equal to it.
* DRC draws with seeds 1 to 5 passed on both layouts (``blend-drc-13`` to
  ``-17``, ``slice-drc-13`` to ``-17``), the top's at ``-j 6`` in two runs side
  by side, about 15 minutes a draw, and the partition's in about 4.
* ``make handoff HANDOFF_RUN=handoff-9`` and ``make handoff-check`` passed:
  the abstract equals the record of release 1.4's in every statement, all
  624 GDS labels lie on their LEF pins, and every port reads back within
  2.1 ps of flat timing. The hand-off SDC, clock latency table, scan table
  and abstract are equal to those of ``handoff-8``. With the hand-off's
  numbers the kill inputs read +10.2 ps (``kill_tag``), +12.4 ps
  (``kill_mask``) and +16.2 ps (``kill_valid``) at SS flat, and hold +30.3
  to +31.0 ps at FF; in ``handoff-8`` ``kill_tag`` read -1.3 ps.
  ``make handoff-check-selftest`` still fails the folder with the slow model
  as the fast one and the abstract with ``frag_valid`` moved one track.
* ``make check-power-groups`` on this run's reports gives the same split as
  on ``clean-7``'s (spine SRAMs 54.5 mW, the top's other cells 9.2 mW).
* The layout picture of the top was drawn again (``make image``); the
  partition's came out byte-identical.
* Then, with the clone brought to commit 143639a (records, the digest and
  the tools list only since 095de30), ``signoff run signoff/NAME.toml
  --release -j 8`` ran once for each level, each with its own ``--out``::

      SIGNOFF PASS rop_blend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS rop_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  (``blend-release-8``, 7 minutes, and ``slice-release-8``, 15 minutes).
  Both compared their figures with this run's record.

A CI dry run on a fresh clone of 143639a with an empty home folder passed
7 steps in 409 s (``ci-dry-15``).
