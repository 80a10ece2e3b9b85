Second mutant draw of the top
=============================

The top's mutant check ran once with a second draw (``signoff run
signoff/rop_slice.toml --only mutants --seed 2 -j 4``, run ``mutants-2``, in
``build/h3/mutants2``) on the working tree, whose bench then held the locked
twelve runs with ``random_3``. It took 307 s and passed both bars::

    PASS  mutants      2 of 2 items passed, 307 s
    all      90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Three mutants survived, all in the partition copies:

====== ======================================== ==========================================================================
number place                                    change
====== ======================================== ==========================================================================
2      ``blend_fma.sv:220``, ``u_blend_sw``     bit 1 of ``leading`` inverted where ``g_lane[2]``'s priority chain passes
                                                from window bit 10 to bit 11, so it is wrong whenever bits 36 to 11 of
                                                ``stage2_magnitude`` are all zero
27     ``blend_thread.sv:417``, ``u_blend_nw``  ``flight_write[0]`` stuck at 1 in ``writing_next``, so the thread last
                                                in the read stage counts as writing whether or not it is
31     ``blend_thread.sv:488``, ``u_blend_nw``  ``tile_load_thread == 1`` stuck at 1 in ``complete``, so thread 1 counts
                                                as complete whenever any single-instruction result is loaded
====== ======================================== ==========================================================================

The exact bit of mutant 2 was read from the draw's mutated netlist, where the
chain's multiplexer for window bit 11 takes the inverted bit. Each mutant was
then written into a scratch copy of the RTL, in its own instance only, and the
locked bench was built on each copy without assertions, as the draw simulates
it (``build/h3/sim``). All three pass the locked ``latency`` and ``random_3``
runs, as in the draw. Built with assertions, mutant 27 trips
``thread_free_on_arrival``, which the draw leaves out.

Mutant 2: a test
----------------

A normal FP16 result with the leading one at window bit 10 or below needs a
product that nearly cancels the addend. No locked run makes one.
``fma_cancellation`` in ``tests/mutant_cases.py`` loads ``fma out, src, src,
-c0`` and sends sources x = 2^5 (1 + k/1024) against c0 = 2^10 (1 + 2k/1024)
for k from 1 to 5 in every lane, both signs, so that x * x - c0 = 2^-10 k^2.
Every quad then leaves its leading one at window bit 3 to 8. The mutant's shift
is off by two there and the lane's exponent with it::

    m2 fma_cancellation: FAIL
        BENCH FAIL edge 305 op 47: resolve 0 row 11 pixel (22,0): got 240029201c001400, expected 240020801c001400

Mutant 31: a test
-----------------

Pixels come in the order of the pairs that the partition owns, so in some
phases pixel 1 arrives last. With a one-instruction program in quad slot 0,
the mutant then reports the quad done one cycle early, while pixel 1 is still
in flight, and again a cycle later. The first done retires the quad when it is
at the head of the retire order, and the second sets the tag's done bit again
after that, so the next quad with the tag retires before it is accepted. The
second partition only gets a quad while the first is busy sending one, and no
locked run checks a credit edge there. ``second_partition_orders`` sends 32
pairs of one-instruction quads, with 0 to 7 idle cycles before a pair and 0 to
3 between its two quads, so that the second quad meets every slot phase and
retires either alone or with the first. Then 64 isolated quads with exact
credit edges give every tag the chance to show a stale done bit::

    m31 second_partition_orders: FAIL
        BENCH FAIL edge 1185 op 145: credit 85 with only 85 quads accepted

Mutant 27: no test, not equivalent
----------------------------------

The mutant only changes which eligible thread of the second partition issues
first. The scoreboard does not read ``writing``, so every result and every
write slot stays correct and only the cycles move. The draw's runs show it on
the scratch copy: the ``programs`` run takes 18,082 cycles against 17,991, and
``hazards`` 2,716 against 2,712, and every check passes. The bench checks
exact credit edges only on isolated quads, which always go to the first
partition (the dispatcher takes the lowest free one). A rate window would have
to lose about a fifth of the second partition's throughput to fall under 95%,
and the mutant costs about 0.5%. So no vectors for the locked bench can catch
it, and it is not equivalent either, so no proof was attempted. It stays a
survivor, which the bars allow. A bench that checks the done edges of every
partition against the model would catch it.

What the stimulus needs
-----------------------

Both functions take a run's ``Vectors`` and append to it. They load their own
program at the lowest free microcode address and write ``CTRL`` and ``CONST0``
themselves, so they go at the end of a run, after its last traffic and before
``finish()``. ``fma_cancellation`` uses 32 tile positions from
``first_spot`` (default 0) and ends with a resolve. ``second_partition_orders``
uses 64 from ``first_spot`` (default 64), needs nothing outstanding when it
starts (its isolated quads assert that) and ends with a resolve.
Together they add 269 ops and two resolves, and the run stays well under a second.

On a scratch copy of ``random_3`` with both appended, as they would close the
``state_index`` run (``build/h3/vectors``, ``+test=random +seed=3``), the
original RTL passes, mutants 2 and 31 fail as above, and mutant 27 passes.

The tests in the bench
----------------------

``run_state_index`` in ``tests/gen_cases.py`` now calls both functions after
its tail and the tail's resolve, just before ``finish()``. Both keep their
default tile positions (0 to 31 and 64 to 127), and the tail's resolve leaves
nothing outstanding, as ``second_partition_orders`` needs. The first 14 resolves
and every op before the tail's resolve stay as they were. Only the segment
word (now 16 resolves) and the end op change, and the narrow-decoder self-check
of the generator still sees all 48 decoders at a resolve. Regenerating every
run into a scratch copy gives the other 13 folders byte for byte, and
``python3 tests/state_indexes.py --free 4`` on the 13 locked folders still
prints ``STATE INDEX PASS: index 4 free in 13 files``.

============================ ======== ========= ======= ===========
run                          ops      resolves  beats   cycles
============================ ======== ========= ======= ===========
``state_index`` before       1,084    14        3,584   9,385
``state_index`` with tests   1,353    16        4,096   11,766
============================ ======== ========= ======= ===========

Both draws were then repeated on the working tree (run ``mutants-3``, in
``build/h6``), together with the function checks of both levels. The
netlists are those of the 1.3 build and were not rebuilt::

    signoff run signoff/rop_slice.toml --only lock,design,bench,coverage -j 4 --out build/h6/slice
    signoff run signoff/rop_slice.toml --only mutants --seed 2 -j 4 --out build/h6/mutants2
    signoff run signoff/rop_slice.toml --only mutants -j 4 --out build/h6/mutants1
    signoff run signoff/rop_blend.toml --only lock,design,bench,gatesim -j 4 --out build/h6/blend
    signoff run signoff/rop_slice.toml --only gatesim -j 4 --out build/h6/gates

The second draw now catches mutants 2 and 31, both in
``test=state_index,seed=3``, and only mutant 27 survives::

    PASS  mutants      2 of 2 items passed, 233 s
    all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    note: survivor 27 (all): rtl/blend/blend_thread.sv:417: u_blend_nw.u_thread.flight_write[0] stuck at 1 ...

The default draw is unchanged, with the same survivors 5, 6 and 20 as in
``verif13-1``::

    PASS  mutants      2 of 2 items passed, 296 s
    all      90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

=================== ============== ============== ==========================
draw                before         ``mutants-3``  survivors in ``mutants-3``
=================== ============== ============== ==========================
second (seed 2)     27 of 30       29 of 30       27
                    20 of 20       20 of 20
default             27 of 30       27 of 30       5, 6, 20
                    20 of 20       20 of 20
=================== ============== ============== ==========================

The figures before are those of ``mutants-2`` for the second draw and of
``verif13-1`` for the default one. The function checks all pass:

========= ====== ====== ========== ==================== ====================
level     lock   design bench      coverage             gatesim
========= ====== ====== ========== ==================== ====================
rop_slice pass   pass   15 of 15   877 of 877 lines,    24 of 24, 116 s
                                   358 of 358 branches
rop_blend pass   pass   15 of 15   not run              24 of 24, 167 s
========= ====== ====== ========== ==================== ====================

The twelve runs take 2.6 s of simulation together (``rtl_simulation_s``
2.591), well inside the 40 s budget, and the bench check took 44 s with
the build. Its figures are unchanged (``bench_cycles=3631``, quad rate 100,
latency 13). On the routed top the state_index run now takes 3.4 to 3.7 s
a start in gate simulation.

What was not done
-----------------

Mutant 27 still survives, for the reason given above. The partition's own
mutant check (``signoff/rop_blend.toml``) was not run with either draw, and
neither were equivalence, the four-state simulation or any layout and timing
check. The scratch mutants of ``build/h3`` were not run again, since the draw
itself now catches mutants 2 and 31. No formal proof was written, because
none of the three survivors is equivalent.
