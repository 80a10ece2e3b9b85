Mutant draws on the release 2.0 RTL
===================================

Release 2.0 takes ``CLEAR_MODE`` (state index 4) into the source, with its
model, generator and ``masked_clear`` vectors. The partition RTL is that of
1.4, and the bench and the twelve runs of each level are the locked ones. We
ran both mutant draws at both levels, looked at every survivor, and then
repeated the default draws and the function checks. The RTL, bench, vectors
and design files were those of commit d4c9336. When the runs started they
stood uncommitted on 6d19b0d, with the same content. No design file, locked
vector folder or sign-off configuration was changed. The runs were made from
the project root, at most two at a time, each with four threads::

    signoff run signoff/rop_slice.toml --only mutants --seed 2 -j 4 --out build/v20/slice_seed2
    signoff run signoff/rop_blend.toml --only mutants --seed 2 -j 4 --out build/v20/blend_seed2
    signoff run signoff/rop_slice.toml --only mutants -j 4 --out build/v20/slice_default
    signoff run signoff/rop_blend.toml --only mutants -j 4 --out build/v20/blend_default
    signoff run signoff/rop_slice.toml --only lock,design,bench,coverage -j 4 --out build/v20/slice_function
    signoff run signoff/rop_blend.toml --only lock,design,bench,coverage -j 4 --out build/v20/blend_function

====================== =========== =============================== ==============
run                    level       checks                          wall time
====================== =========== =============================== ==============
``slice-seed2-1``      rop_slice   mutants, second draw            279 s
``blend-seed2-1``      rop_blend   mutants, second draw            121 s
``slice-default-1``    rop_slice   mutants, default draw           288 s
``blend-default-1``    rop_blend   mutants, default draw           57 s
``slice-function-1``   rop_slice   lock, design, bench, coverage   59 s
``blend-function-1``   rop_blend   lock, design, bench, coverage   56 s
====================== =========== =============================== ==============

Survivors were studied in two ways. Each mutant was written into a scratch
copy of the RTL under ``build/v20/sim`` (a mutant of the top's draw in
``u_blend_nw`` alone, through a parameter, and one of the partition's draw in
every copy, as that draw applies it) and built with the locked bench, without
assertions as the draw simulates it. The draws' own bench builds were also run
on scratch vectors, as their ``mutants/runs/*.cmd`` files run them. Scratch
vectors were written by the generator's own ``Vectors`` class into
``build/v20/vectors`` only.

Second draw of the top
----------------------

``slice-seed2-1`` gives the same result as ``mutants-3`` on the 1.4 RTL, and
the survivor keeps its number::

    PASS  mutants      2 of 2 items passed, 277 s
    all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    note: survivor 27 (all): rtl/blend/blend_thread.sv:417: u_blend_nw.u_thread.flight_write[0] stuck at 1 ...

Mutant 27 makes the thread held in the read stage count as writing in the
next cycle, whether the stage is valid and whether its instruction writes.
``writing`` is read only by the issue choice, which takes threads with no
register write in flight first, and by the assertion
``thread_free_on_arrival``. The scoreboard check reads ``flight_write``
itself, so every result, write slot and retire order stays right. Only the
order in which eligible threads issue can change.

The read-stage register is loaded only when an instruction passes, so after
a pause it still names a thread of an earlier quad. In ``random +seed=1`` the
second partition took twelve pixels of three quads back to back while its read
stage still named thread 11 and every fetch was replayed. When thread 11 took
a new pixel, the RTL issued it first, since its write was not yet in flight,
and the mutant issued thread 0 instead. That needs several quads in one
partition at once.

The specification fixes the edges of a quad only when it meets no other
traffic (*Maroua-ROP interface*, section Programs of more than one
instruction). The earlier record (``mutants-2``) held that such quads always
go to the first partition, so that exact edges in the second would catch the
mutant. They do not. Quads sent in pairs or fours, back to back after the
slice is empty, go to the second to fourth partitions and still meet no other
traffic in their own partition, and the model's ``timing.isolated_quad`` gives
their credit edges. None of these runs tells the mutant apart, and neither
does the locked ``latency`` run with the mutant placed in the first partition:

======================= ============================================= ====== =========== ===========
run                     stimulus, exact credit edge on every quad     quads  RTL         mutant 27
======================= ============================================= ====== =========== ===========
``pairs_2``             29 programs (the nine of the programs folder  464    pass,       pass,
                        and 20 of ``latency``), eight pairs each,            8,141       8,141
                        after idle gaps of 0 to 3 cycles                     cycles      cycles
``pairs_4``             the same in groups of four                    928    pass,       pass,
                                                                             9,125       9,125
``isolated_random_*``   120 random programs of 2 to 7 instructions,   960    pass        pass, same
                        a fifth of the others not writing, in pairs                      cycles
``latency`` (locked)    mutant placed in ``u_blend_sw``, also with    68     pass        pass
                        ``pairs_2``, ``programs``, ``hazards``,
                        ``rate_n2`` and ``rate_n3``
======================= ============================================= ====== =========== ===========

Under contention the interface leaves the issue order free and bounds only the
rate, at 95% of 4/N in the rate runs and the chain. The mutant moves edges at
the ports in 11 of the 15 locked runs (``programs`` takes 18,082 cycles
against 17,991, ``random +seed=1`` 4,856 against 4,818), but it does not
always slow a run. On 30 scratch runs of random programs of 2 to 6
instructions with random gaps, coverage and kills, it was faster in 10, slower
in 16 and equal in 4, by -40 to +56 cycles on runs of 8,200 to 11,700. In 24
rate windows, one for each longer program of ``pairs_2`` streamed at full
rate, its lowest figure was 100.68% of 4/N against the RTL's 102.77%. A rate
window would need a loss of 5%. So no expected result that the specification
supports can separate the mutant from the RTL at the ports.

The RTL's own assertion sees it at once. Built with assertions, the scratch
copy fails the locked ``programs`` run at the first pixel that lands in the
stale thread::

    [292000] %Error: blend_thread.sv:521: Assertion failed in rop_slice_tb.dut.u_blend_nw.u_thread.thread_free_on_arrival: 'assert' failed.

The draw simulates the mutated netlist without assertions, so this does not
count. Mutant 27 stays a survivor, which the bar allows.

Second draw of the partition
----------------------------

The partition's second draw had not been run before. It mutates
``rop_blend`` itself, so every copy in the top's bench carries the mutant::

    PASS  mutants      2 of 2 items passed, 120 s
    all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    note: survivor 14 (all): rtl/blend/blend_thread.sv:353: u_thread.result_write stuck at 1 in 'result_write & (result_thread == 4'(i))', in the logic of u_thread.written
    note: survivor 23 (all): rtl/blend/blend_writeback.sv:65: '~direct' stuck at 1, in the logic of u_thread.park_valid
    note: survivor 92 (control): rtl/blend/blend_thread.sv:353: 'result_thread == 4'(i)' stuck at 1 in 'result_write & (result_thread == 4'(i))', in the logic of u_thread.written

The thread that each of mutants 14 and 92 touches was read from the draw's
mutated netlist, where the stuck gate feeds one bit of ``written``:

====== ============================ ==========================================================================
number place                        change
====== ============================ ==========================================================================
14     ``blend_thread.sv:353``      ``written[0]`` is 1 whenever the post-operation register holds thread 0,
                                    with or without a register write
23     ``blend_writeback.sv:65``    ``park_valid`` is 1 for every last-instruction result, also one that goes
                                    straight to the tile-write register
92     ``blend_thread.sv:353``      ``written[11]`` is 1 whenever any thread's result is written
====== ============================ ==========================================================================

Mutant 23: equivalent at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A result that goes straight out frees its thread in the same cycle
(``tile_load`` with ``tile_load_thread`` equal to ``post_thread``), and the
free takes priority over the park for ``waiting``. So the extra park changes
only the thread's source word, which takes the result in place of the pixel's
source. Nothing reads the source word of a free thread. The operand source is
loaded from the thread in the read or fetch stage, which is busy, and a parked
word is read only for a thread that is waiting. The next pixel of the thread
writes the word again when it is allocated, and that cannot happen in the
freeing cycle, because the thread is still busy then.

A scratch copy with the mutant carries three assertions on a flag that is set
by such a park and cleared by the next allocation: no instruction passes, and
no held read stage reads, from a thread with the flag set, and no thread with
the flag set is waiting. It passes all 15 locked runs and counts 12,000 extra
parks in ``workload``, 8,118 in ``programs`` and 1,423 in ``hazards``. With the
flag never cleared at allocation, the same assertions fail the ``latency`` run::

    [862000] %Error: blend_thread.sv:533: Assertion failed in rop_slice_tb.dut.u_blend_sw.u_thread.stale_operand_pass: 'assert' failed.

The draw's proof did not decide the mutant within its time, so the check
still counts it as a survivor.

Mutants 14 and 92: no test
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both change only ``blocked`` of one thread. That thread is not blocked after a
replay, or is released before its own write lands, so its next fetch may be
replayed again. The scoreboard check does not read ``blocked``, so no result,
write pair or retire order can change, only the cycles at which fetches are
made. A released thread still has its write in flight, so it is marked as
writing and is issued only when no thread without a write in flight is
eligible. In quads that meet no other traffic such fetches were all
replayed, and both mutants pass ``pairs_2``, ``pairs_4`` and the three
``isolated_random`` runs with the RTL's cycle counts.

We compared every edge of ``retire_credit``, ``retire_restart``,
``frag_ready`` and ``rsv_valid`` with the RTL's on the 15 locked runs and 36
scratch runs (the 30 random runs above, ``pairs_2``, ``pairs_4``, the three
``isolated_random`` runs and a stream of every program). Neither mutant
changes one edge. In the same 51 runs every instruction passes the scoreboard
at the RTL's edge. Mutant 14 adds replayed fetches of thread 0 in 43 of them
(4 in ``latency``, 13 in ``hazards``, 18 in ``pairs_2``), and mutant 92
changes no fetch at all. Any effect they could have lies in the order of
issue under contention, which the specification leaves free, as for mutant
27. Neither was proved equivalent, and both stay survivors.

Default draws and function checks
---------------------------------

The default draws give the same counts and survivors as before. At the top
the survivors are 5 (``rop_dispatch.sv:356``), 6 (``blend_fma.sv:226``) and 20
(``rop_sram_1p_256x64.sv:22``), as in ``mutants-3``::

    slice-default-1   PASS  mutants      2 of 2 items passed, 286 s
                      all      90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
                      control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
    blend-default-1   PASS  mutants      2 of 2 items passed, 55 s
                      all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
                      control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

================ ========= ========================== ============================ =================
draw             level     before                     2.0 RTL                      survivors
================ ========= ========================== ============================ =================
second (seed 2)  rop_slice 29 of 30, 20 of 20         29 of 30, 20 of 20           27
                           (``mutants-3``)            (``slice-seed2-1``)
second (seed 2)  rop_blend not run                    28 of 30, 19 of 20           14, 23, 92
                                                      (``blend-seed2-1``)
default          rop_slice 27 of 30, 20 of 20         27 of 30, 20 of 20           5, 6, 20
                           (``mutants-3``)            (``slice-default-1``)
default          rop_blend 30 of 30, 20 of 20         30 of 30, 20 of 20           none
                           (``verif13-1``)            (``blend-default-1``)
================ ========= ========================== ============================ =================

Every function check passes at both levels. The partition is tested through
the top's bench in all four copies. Coverage at the top grows by the
``CLEAR_MODE`` logic and stays at 100%:

========= ====== ========== ========== ===================== ===================== ========================
level     lock   design     bench      lines                 branches              run
========= ====== ========== ========== ===================== ===================== ========================
rop_slice pass   14 of 14   15 of 15   882 of 882 (877)      361 of 361 (358)      ``slice-function-1``
rop_blend pass   14 of 14   15 of 15   500 of 500 (500)      232 of 232 (232)      ``blend-function-1``
========= ====== ========== ========== ===================== ===================== ========================

The figures in brackets are those of ``mutants-3`` for the top and
``verif13-1`` for the partition. The bench figures are unchanged
(``bench_cycles=3631``, quad rate 100, latency 13, ``rate_n2`` 99.88%,
``rate_n3`` 99.53%), and the twelve runs of the top take 3.7 s of simulation
(``rtl_simulation_s`` 3.654). The bench applies the 1.111 ns clock as
1.112 ns, because its half period is rounded to the picosecond, which the
check accepts within its 1%.

What was not done
-----------------

No test was added. None of the four survivors can be told from the RTL by a
result that the specification fixes, for the reasons above, so no vector
folder, generator function or ``[[extra_bench]]`` block was written, and
``tests/gen_cases.py`` and the locked folders are as they were. Nothing in
these figures rests on an ``[[extra_bench]]``, which would count for mutants
and coverage but not at a release. The scratch runs that check exact credit
edges in the second to fourth partitions (``pairs_2``, ``pairs_4``) pass on
the 2.0 RTL and hold a rule that no locked run checks, but they catch none of
the survivors. No formal proof was written for mutants 14, 23 or 92. Gate
simulation, equivalence and every layout and timing check were not run, and
no netlist was rebuilt.
