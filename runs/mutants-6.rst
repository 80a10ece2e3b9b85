Survivors of the default draw on the 3554013 top
================================================

The top RTL of commit 3554013 moved the default mutant draw of ``rop_slice``.
Its first run (``bench2``) passed with 27 of 30 and 20 of 20, and three
survivors had neither a test nor a proof:

::

    signoff run signoff/rop_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_try/bench2

    note: survivor 5 (all): rtl/top/rop_dispatch.sv:361: 'head_ptr != next_ptr' stuck at 1 in 'ahead_busy | (head_ptr != next_ptr)', in the logic of u_dispatch.queue_read_enable
    note: survivor 6 (all): rtl/blend/blend_fma.sv:226: u_blend_se.g_lane[3].u_fma.normalized[3] stuck at 0 in '|normalized[24:0]', in the logic of u_blend_se.g_lane[3].u_fma.sticky (Yosys's $reduce_or, pin A, bit 3 of 25)
    note: survivor 20 (all): rtl/common/rop_sram_1p_256x64.sv:22: u_blend_ne.u_port.disp_data_q[51] stuck at 0 at pin wd_in of u_blend_ne.u_ucode.u_sram.u_macro

They are the queue read enable, FMA sticky bit 3 and microcode bit 51 of
``mutants-4``, now on the new line numbers. For each one we asked whether any
input can make it change an output of the slice. None can, so no bench run
was added. Mutants 6 and 20 were proved equivalent, mutant 20 at the
partition's ports and mutant 6 at the FMA lane's output. Mutant 5 rests on an
argument and on simulation. The RTL, bench and vectors were those of commit
b83fa06, and ``tests/gen_cases.py``, ``tests/run_bench.sh`` and the sign-off
configuration were not changed. The three mutants are written as patches in
``tests/cases/mutants/`` (``slice_default_5.patch``, ``slice_default_6.patch``
and ``slice_default_20.patch``). Each patch changes every copy of its module,
so the patches for 6 and 20 mutate all four lanes and all four partitions,
which is a stronger change than the draw's single copy.

Microcode bit 51 (mutant 20)
----------------------------

Bit 51 of an instruction word lies in the reserved field ``[63:49]``, which
must be zero (*Maroua-ROP interface*, section Instruction word). The
reference model refuses a word with a reserved bit set, and no microcode
packet in the vectors of any run has a bit of ``[63:49]`` set. With the bit
at 0 the mutant stores the same word. The stored bit is never read either.
``rop_blend`` takes only ``fetched_word[48:0]`` into the thread unit and the
first-word register, and bits 63 to 49 go only to the unused-bits reduction,
which drives nothing. So even an illegal word with bit 51 set would change
only the SRAM's contents, which no output can see.

``tools/mutant_equiv.sh``, which builds both sides of the partition with the
SRAMs from their behavioural models, proved it in 68 s (``mutequiv-20-1``)::

    THREADS=3 tools/mutant_equiv.sh tests/cases/mutants/slice_default_20.patch build/mutants6/equiv/slice_default_20 1200

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, ...

To see that the script does not pass every write-data mutant, bit 47 (``wr``)
was held at 0 in the same way, with a scratch patch (``mutequiv-w47-1``).
That run did not pass. It ended inconclusive with exit 2 at its 600 s budget.

FMA sticky bit 3 (mutant 6)
---------------------------

The mutant drops ``normalized[3]`` from the sticky OR. That changes the
rounding only when bit 3 is the only bit of ``normalized[24:0]`` that is set,
with the round bit 1 and the result's LSB 0. ``normalized[3]`` is window bit
``3 - leading``, so the leading one must lie at window bit 33 or above. The
product never reaches that high, since it lies at bits 24:3, so the addend
must. Addends placed at bit 33 or above have no bits below window bit 23, and
the product has none below bit 3, so window bits 2:0 are always 0. That
leaves one case. The leading one is at bit 36, which needs alignment 0 (the
biased exponents give ec = ea + eb - 2). An addition then leaves the round
bit (window bit 25) at 0, because the product lies below it and the addend
above it. So the operation must be an effective subtraction, and the bits
below the addend are ``2^26 - P`` for the shifted product P. These bits are
exactly the round bit and bit 3 only when P is ``2^25 - 8``, so the product
of the two significands would have to be ``2^22 - 1``. That number is
2047 x 2049, and it has no pair of factors that both lie between 1024 and
2047. No FP16 operands give it, so there is no operand pair for which correct
rounding needs ``normalized[3]``.

A SAT proof over every 16-bit a, b and c agrees (``fma-sticky-1``). We
placed the lane and its mutant side by side in a scratch miter
(``build/mutants6/fma_proof``), with every stage enabled, a pass-through
clock-gate model and a start of zeros, and proved that ``t`` stays equal for
four cycles. That covers every operand triple, because stages 1 and 2 are
the same on both sides and stage 3 sees only what stage 2 computed from an
earlier triple::

    read_slang rtl/blend/blend_pkg.sv gate_stub.sv rtl/blend/blend_fma.sv blend_fma_mutant.sv miter.sv --top fma_miter
    proc; flatten; opt -fast
    sat -seq 4 -set-init-zero -prove differ 0 -show-inputs -verify

    SAT proof finished - no model found: SUCCESS!

The same miter with other sticky bits taken out (``fma-sticky-bits-1``)
finds bits 0 to 4 harmless as well, and gives a counterexample for each of
bits 5, 8, 11 and 24, so the proof does fail where a bit matters. For bit 5
the counterexample is a = 0xF0CE, b = 0x0AA9, c = 0x6D2F, whose exact
sum is 1326.5000005 ulp, so the mutant rounds to the even 1326 where the RTL
gives 1327.

The same patch at the partition's ports did not finish (``mutequiv-6-1``)::

    THREADS=3 tools/mutant_equiv.sh tests/cases/mutants/slice_default_6.patch build/mutants6/equiv/slice_default_6 1200

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1044 s

Queue read enable (mutant 5)
----------------------------

The mutant reads all four queue SRAMs in every cycle. The RTL reads SRAM *k*
only while a partition reads ahead in it for its current quad
(``ahead_busy``) or while the queue holds the head quad. So the extra reads
come only while the queue is empty, and the head quad is then either still
to come or in the port register. In such a cycle ``queue_read_tag`` is the
head tag or the next one, and the head tag is the row that the port writes at
the same edge. The macro model returns the old word for a read of that row,
so the mutant's read data is stale in these cycles. In the 14 runs below,
8,137 of the extra reads fell on the row being written.

That data is never used for a valid dispatch word. A queue word is taken
only when the pixel comes neither from the port register nor from the
staging copy. The third and fourth pixels of a quad are read in the cycle
before through ``ahead_busy``, in both designs. The first and second pixels
are read in the cycle before at the tag of their quad, which the RTL does
whenever the queue is not empty. If the queue was empty in that cycle, the
quad was still in the port register, and the pixel comes from the port
register or from the staging copy. So whenever a queue word is used, both
designs read the same row of the same contents in the cycle before. A
dispatch register with ``disp_valid`` at 0 may take a different word, but the
partition loads ``disp_data_q`` into a thread, the microcode SRAM or a state
register only when ``disp_valid_q`` is set. So the extra reads cost power and
nothing else.

No proof was run for this one. ``tools/mutant_equiv.sh`` covers only the
partition, and a proof at the top, with four partitions and 24 SRAM models,
was not tried. Instead, a scratch copy of the RTL
(``build/mutants6/sim5``) checked the claim above in every cycle. It fails if
a valid dispatch takes a queue word that the RTL did not read in the cycle
before, or a word read at another tag. It also prints every valid dispatch
word and every slice output in every cycle. The copy and the same copy with
the mutant ran the 13 runs of ``tests/run_bench.sh`` and ``masked_clear``,
and their traces were compared line by line:

================================ ==================================== ============ ==================== ====================
run                              copy                                 runs passed  check failures       traces
================================ ==================================== ============ ==================== ====================
``queue-trace-1``                RTL                                  14 of 14     0 (42,197 queue      175,520 lines
                                                                                   words used)
``queue-trace-1``                mutant 5 (324,322 extra SRAM reads)  14 of 14     0                    equal to the RTL's
``queue-trace-control-1``        no read-ahead for a chosen           1 of 4       1,550 in three runs  not compared
                                 partition
================================ ==================================== ============ ==================== ====================

The control copy shows that the check can fail. It leaves out the read-ahead
of a chosen partition, and the check then fires in ``rate_n2`` (984 times),
``hazards`` (531) and ``programs`` (35), and each of those bench runs fails
on a resolve word::

    rate_n2   BENCH FAIL edge 2191 op 1010: resolve 0 row 0 pixel (0,1): got 38983a6d37c838f2, expected 38c5396638e136a7

``workload`` passes on the control copy too, because at full rate every quad
comes from the port or the staging copy and the queue is never read for a
start.

Function checks
---------------

With no test added, the sign-off run repeats ``bench2`` on the same files::

    signoff run signoff/rop_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_try/mutants6

    PASS  bench        15 of 15 items passed, 120 s
    PASS  coverage     3 of 3 items passed, 132 s
    PASS  mutants      2 of 2 items passed, 556 s
    all      90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Every verdict in ``mutants.csv`` matches ``bench2``. Only the names of the
runs that caught some mutants differ, because the runs of a mutant are made
in parallel. Lines are 884 of 884 and branches 362 of 362. The bench figures
are ``bench_cycles`` 3631, quad rate 100, latency 13, ``rate_n2`` 99.81% and
``rate_n3`` 99.71%, and the runs take 5.6 s of simulation.

=============== ========================= ========================= =================================
mutant          ``bench2``                ``mutants6`` and this     reason
                                          record
=============== ========================= ========================= =================================
5               survivor                  survivor, no output       extra reads only while the queue
                                          changes (argument and     is empty, and their data is never
                                          simulation)               used
6               survivor                  survivor, equivalent at   needs a significand product of
                                          the FMA lane              2^22 - 1
                                          (``fma-sticky-1``)
20              survivor                  survivor, equivalent at   reserved bit, never read
                                          the partition's ports
                                          (``mutequiv-20-1``)
score           27 of 30, 20 of 20        27 of 30, 20 of 20
=============== ========================= ========================= =================================

What stays open
---------------

The draw still counts all three as survivors, since its own proofs do not
decide them within their time, and the score stays at 27 of 30 and 20 of 20.
No test can catch mutants 6 and 20, and none was found for mutant 5, whose
reads change no output in the argument above. Mutant 5 has no formal proof,
only that argument and the 14 traced runs. The proof for
mutant 6 covers one lane with every stage enabled, and the argument for the
gated stages is given above but was not checked by a tool. The partition-level
run for mutant 6 ran out of budget. Gate simulation, equivalence and every
layout and timing check were not run, since no design file changed.

``tests/run_bench.sh`` lists 13 runs without ``masked_clear``, which sign-off
runs. It was left as it is.
