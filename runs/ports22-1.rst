Port faults of the top: same-position issue and reset entry
===========================================================

Two faults at the slice ports kept the data intact but broke a rule. Quads
at one tile position issued 13 edges apart instead of 12, and
``frag_ready`` and ``rsv_valid`` still offered a transfer at the edge that
reset the logic behind them. Both are mended in the top's RTL at 3554013.
The partition's RTL is unchanged.

Same-position issue
-------------------

The dispatcher's position hazard, its partition credits and its choice of a
free entry all read ``flight_valid``. The top's done register loads at edge
12 and clears the entry only through ``flight_release`` at edge 13, so in
the cycle after edge 12 the entry still held the hazard and the credit, and
the younger quad issued at edge 14. We now use ``flight_live``, the entries
less those that the done register releases in the same cycle, for all
three. The younger quad issues 12 edges after the older one and reads its
first pixel one edge after the older quad's last write.

The bench run ``same_position`` (an extra bench, since sign-off allows
twelve runs) holds 61 quads to the reference model's credit edges. Three
quads at (5, 9) accepted at edges A to A+2 with A = 184:

====== ========== ================ ================
quad   accepted   credit, 8671c63  credit, 3554013
====== ========== ================ ================
0      A          A+13             A+13
1      A+1        A+26             A+25
2      A+2        A+39             A+37
====== ========== ================ ================

On the RTL of 8671c63 the run stopped at its first miss::

    BENCH FAIL edge 211 op 12: quad use 1: latency 25, expected exactly 24

and in the rotation over twelve positions every quad from the thirteenth
on took 14 cycles. On the new RTL the run passes with every quad of the
rotation at 13 (``bench-same-position-1``, ``bench2``).

Reset entry
-----------

``frag_ready`` and ``rsv_valid`` were cleared by ``rst_q2``, the reset of
the logic behind them, so with ``rst_n`` first sampled low at edge L they
were still 1 at L+2. They and ``retire_credit`` are now cleared from
``rst_q1``, one edge earlier, and are 0 at L+2. No other edge moves. The
locked testbench checks both handshake outputs at the second edge of every
reset after the first. On the RTL of 8671c63 four runs failed
(``bench-old-reset-1``, the locked testbench on a worktree of 8671c63)::

    fail run/test=reset: BENCH FAIL edge 543 op 49: frag_ready high at the second edge of a reset, ...
    fail run/test=masked_clear: BENCH FAIL edge 16479 op 736: frag_ready high at the second edge of a reset, ...
    fail run/test=state_index,seed=3: BENCH FAIL edge 3815 op 502: frag_ready high at the second edge of a reset, ...
    fail run/test=write_disable: BENCH FAIL edge 9244 op 2393: frag_ready high at the second edge of a reset, ...

Bench figures
-------------

``bench1`` (lock, design and bench) and ``bench2`` (the same with coverage
and mutants, at -j 4) ran on 3554013 and b83fa06.

=========================== ========== ===========================
figure                      clean-8    bench2
=========================== ========== ===========================
bench runs                  15 of 15   15 of 15, and same_position
quad rate, latency          100, 13    100, 13
rate at N = 2 and N = 3     99.88%,    99.81%, 99.71%
                            99.53%
lines and branches          100%       100%
mutants, all and control    27, 20     27, 20
=========================== ========== ===========================

The rate figures come from random contention, whose issue order moves with
the earlier credits. Both stay above the 95% bound. The mutant draw moved
with the edit. Its survivors are 5 (the colour queue's read enable stuck at
1), 6 (a sticky bit of lane 3's FMA in ``u_blend_se``) and 20 (bit 51 of the
microcode write data of ``u_blend_ne`` stuck at 0).

Layout trials
-------------

Both tops were laid out again from the new netlist in the working checkout
with ``THREADS=8``. The partitions are the layouts of clean-8 and clean-9,
rebuilt unchanged. ``ports22-1`` is the flow of 3554013, whose layouts
``clean-10`` rebuilt. There the coupling bound missed hold on the queue bus
(-3.4 ps, base) and in the compact top (-1.0 ps). ``ports22-2`` held the
ingress registers' paths into the queue write data 30 ps longer, and
``ports22-3`` (the flow of ec40c9f) took the coupling margin to 30 ps on
every fragment and ingress path, added the port's valid, ready and
clock-gate enable to it, and raised the top's hold margin to 15 ps. The
own checks ran on each trial's layout, with sign-off's extraction of the
top (``signoff run --only parasitics``) and clean-10's partitions.

========================= =========== =========== =========== =========== =========== ===========
figure                    22-1 base   22-1 comp.  22-2 base   22-2 comp.  22-3 base   22-3 comp.
========================= =========== =========== =========== =========== =========== ===========
setup at SS, flow         +12.7 ps    +30.7 ps    +9.2 ps     +15.2 ps    +3.1 ps     +13.8 ps
hold at FF, flow          +7.5 ps     +6.2 ps     +4.9 ps     +9.5 ps     +12.7 ps    +10.4 ps
hold buffers, top         4.61%       4.60%       4.41%       5.32%       7.14%       7.16%
coupling bound, hold      -3.4 ps     -1.0 ps     -2.1 ps     -1.5 ps     +4.0 ps     +3.9 ps
flat setup, nominal       +16.7 ps    +31.2 ps    +18.0 ps    +31.2 ps    +11.7 ps    +31.2 ps
partition budgets         met         done_* over not run     not run     met         met
========================= =========== =========== =========== =========== =========== ===========

The 22-1 columns of the coupling bound, flat setup and budgets are
clean-10's. In 22-2 the worst bound moved to a scan hop in the kill table
(-2.1 ps, 7.7 ps nominally) and, in the compact top, to ``frag_valid`` into
``port_valid`` (-1.5 ps), which the margin did not cover. In 22-3 the
compact top's ``done_*`` budgets are met, the thinnest by 9.8 ps
(``u_blend_nw``), and the base top's by 145 ps or more. These are trial
figures, and ``runs/clean-11.rst`` gives sign-off's.
