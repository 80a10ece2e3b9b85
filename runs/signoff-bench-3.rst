Isolated quads of longer programs, and the other survivors
==========================================================

The partition's last survivor held register r7 pending whenever the fetched
thread had a write in execute stage 0. An isolated quad whose second
instruction writes r7 then replays, and a three-instruction quad retired at
edge 30 in place of 26. The interface gave no timing for programs of more
than one instruction, so no test could hold it. It now does (Blend
partition ports, Programs of more than one instruction): a later
instruction issues 4 edges after the one before, or 8 when it reads or
overwrites that one's register, and pixel *i* is written 6 edges after its
last issue, at 10 + *i* + 4(N - 1) + 4D. The reference model computes the
same edges (``rop_model.timing``), and the latency run now holds 44
isolated quads of 22 two- and three-instruction programs to the model's
credit edge, with every register in turn as the one the scoreboard must
not hold. No design file changed.

We measured the rule on the RTL before writing it down (``timing-probe-3``).
A copy of the testbench that watched the bank write pins sent 360 isolated
quads of random programs of one to five instructions, with registers,
write-after-write and RA or RB selects in all five fields drawn at random.
Every pixel's write edge and every credit edge matched the rule. The
thirteen new model tests were each seen to fail on at least one of eleven
faults planted in a copy of the model (``model-plant-3``), and pass on the
model as committed. A bench check that an isolated quad carries its credit
edge was seen to fail on the latency vectors from before the change.

We reproduced all five survivors by hand in copies of the RTL and ran the
whole bench on each (``bench-mutants-3``, Verilator). The unmutated RTL
passes all twelve runs. The latency run takes 2,947 cycles where it took
1,063, about 0.04 s more, and the twelve runs take 2.2 to 3.0 s on a
loaded machine.

====================================================== ================================================
copy                                                   bench (``bench-mutants-3``)
====================================================== ================================================
unmutated RTL                                          12 of 12 pass
partition, r7 pending from execute stage 0             latency fails on 4 quads, the 11 other runs pass
top, ``retired_tag[4]`` inverted while held            12 of 12 pass
top, queue read enable stuck at 1                      12 of 12 pass
FMA sticky bit 3 stuck at 0, in every lane             12 of 12 pass
microcode write data bit 51 stuck at 0, in every copy  12 of 12 pass
====================================================== ================================================

The failing lines on the mutated copy are the same in the team's simulator
(Tools, Steps) and in sign-off's own run of mutant 17::

    BENCH FAIL edge 1929 op 249: quad use 83: latency 26, expected exactly 22
    BENCH FAIL edge 2373 op 304: quad use 93: latency 30, expected exactly 26

Use 83 runs ``mul r4``, ``mul r7``, then ``fma out, r4, half, src``, and use
93 runs ``mul r2``, ``mul r7``, then ``fma out, r2, r7, src``.

Scores
------

``signoff-bench-3`` ran ``--only lock,design,bench,coverage,mutants -j 4``
at both levels on commit 9708296. Both pass::

    rop_blend mutants all pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    rop_blend mutants control pass 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
    rop_blend coverage branches pass 100 % (at least 90), 232 of 232 covered
    rop_slice mutants all pass 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    rop_slice mutants control pass 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
    rop_slice coverage branches pass 100 % (at least 90), 350 of 350 covered

========= ================ ============================ ============================
level     figure           ``ci-dry-2`` (332ccf9)       ``signoff-bench-3`` (9708296)
========= ================ ============================ ============================
rop_blend mutants, all     96.667 %, 29 of 30           100 %, 30 of 30
rop_blend coverage, lines  100 %, 500 of 500            100 %, 500 of 500
rop_slice mutants, all     86.667 %, 26 of 30           90 %, 27 of 30
rop_slice coverage, lines  100 %, 856 of 856            100 %, 856 of 856
========= ================ ============================ ============================

The partition's gain is the new test. The top's gain is not. Sign-off
proved top mutant 4 (``retired_tag[4]``) equivalent this time, where in
``ci-dry-2`` its proof did not finish, and drew mutant 31 in its place,
which the bench catches. The draw is otherwise the same.

Survivors
---------

Each of the four is reached by legal traffic, and none can be seen at a
port. None needs a new test.

========================= ====================================== ==================================================
mutant                    legal stimulus that reaches it         why no port sees it, and the check
========================= ====================================== ==================================================
``retired_tag[4]`` held   every cycle without a retire, such as  ``retired_tag`` is read only by the kill table, as
                          the idle cycles before the first       ``retire_credit & (retired_tag == t)``, and the
                          credit: the held bit toggles           credit is 1 only after the edge that loads the tag.
                                                                 A miter of the retire unit and its mutant proves
                                                                 by induction that credit, pointer, done bits and
                                                                 ``retire_credit & retired_tag`` stay equal, and
                                                                 covers the held bit differing (``formal-survivors-3``)
queue read enable         every cycle with the queue empty and   an empty queue bypasses the head quad, so its pixel
                          no partition reading ahead. The        0 comes from the port register and the rest from
                          queue SRAMs' read data then differs    the staging register. The stale data reaches only
                          from the unmutated RTL's in 38,673     dispatch registers whose ``disp_valid`` is 0. In all
                          cycles of the twelve runs              twelve runs every valid dispatch word and every
                                                                 slice output in every cycle match
                                                                 (``trace-queue-3``). Not proved formally
FMA sticky bit 3          any FMA whose normalized sum has bit   sticky changes only if bit 3 is the only one of bits
                          3 set, which a cover reaches           24:0 set, and no input gives that. A bounded check
                                                                 of two lanes, original and mutant, with every stage
                                                                 enabled finds no input triple that tells them apart
                                                                 (depth 6 covers every triple of the three-stage
                                                                 pipeline), and the cover of that pattern is
                                                                 unreached (``formal-survivors-3``)
microcode bit 51          every pixel and state word, since      a legal microcode word has bit 51 at 0 (interface,
                          ``disp_data_q`` drives the SRAM's      Instruction word), so the stored word is the same.
                          write pins while it is not written.    The stored bit is never read either: in the
                          A pixel whose alpha has bit 3 set      flattened partition, read data bits 49 to 63 of the
                          toggles the pin                        microcode SRAM have no load, while bit 48 has three
========================= ====================================== ==================================================

Both proofs in ``formal-survivors-3`` were seen to fail on a mutant that
does show. The retire miter with bit 4 inverted on load fails at step 3,
and the FMA miter with sticky bit 11 stuck at 0 fails at step 3, the
first step it checks.

Not run and found
-----------------

Gate simulation and every layout and timing check were not run, since no
design file changed. The queue read enable rests on simulation alone. The
bench sees an isolated quad only through ``retire_credit``, so it checks
pixel 3's write edge and not those of pixels 0 to 2, which only
``timing-probe-3`` measured. Isolated quads always go to ``u_blend_sw``,
the lowest free partition, so a scheduling fault in one of the other three
copies is seen only through the rate runs.

The specification's latency section says that a longer program raises
``done_valid`` two edges ahead of its last write. The RTL registers it one
edge ahead, so ``retire_credit`` comes one edge after that write. The
interface allows this and now states it, but the specification's sentence
still differs. Sign-off's verdict on top mutant 4 depends on whether its
proof finishes in about a minute, so the top's score can move by one
mutant between runs of the same design.
