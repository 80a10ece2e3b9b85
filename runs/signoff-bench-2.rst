Testbench runs after the directed sections
==========================================

After ``clean-1`` the testbench gained two directed sections: the hazards
run sends kills 16 and 64 tag uses ahead of their quads, and the programs
run streams a ten-instruction dependent chain held to 95% of 4/N. No design
file changed. The checks that read the testbench were run again on them.

============================================== ========= ========================================
run                                            commit    result
============================================== ========= ========================================
``signoff-bench-2``: bench, coverage, gatesim  a16d2b3   pass at both levels, on the layouts of
                                                         ``clean-1`` (same inputs, same files)
``ci-dry-2``: ``.ci/run`` on a clean clone     332ccf9   ``ci: 6 passed, 0 failed`` in 13 min 20 s
============================================== ========= ========================================

``ci-dry-2`` ran bench, coverage and mutants at both levels::

    rop_blend mutants all pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    rop_blend coverage lines pass 100 % (at least 90), 500 of 500 covered
    rop_slice mutants all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    rop_slice coverage lines pass 100 % (at least 90), 856 of 856 covered

The chain of ten now catches the partition's survivor that inverted one
thread's scheduling priority: with it the chain ran at 83% of 4/N against
99.8%. The workload run and its figures did not change, and the twelve runs
take 3.2 s in Verilator where they took 2.4 s.

Survivors
---------

Five mutants still survive. Each was made by hand in a copy of the RTL and
run through the whole bench.

============================================= ==========================================================
mutant                                        why no test sees it
============================================= ==========================================================
top, ``retired_tag[4]`` inverted while held   the kill table reads ``retired_tag`` only in the cycle
                                              after it is loaded, so the held value never matters
top, queue read enable stuck at 1             the extra SRAM reads fall in cycles whose read data is
                                              never used, because the head quad comes from the port
                                              or staging register; cycle counts are unchanged
top, sticky bit 3 of one FMA lane stuck at 0  bit 3 alone can be sticky only if the product of two
                                              11-bit significands is 2^22 - 1, which no pair in
                                              [1024, 2047] gives. A bounded equivalence check of the
                                              two FMAs over six cycles from reset found no
                                              difference, and found one when bit 11 was broken
top, microcode bit 51 stuck at 0              bits 63:49 of an instruction word are reserved and must
                                              be zero (interface, Instruction word)
partition, thread 7 pending set falsely       extra replays when an idle partition's thread fetches
                                              right after its first instruction: an isolated
                                              three-instruction quad takes 30 cycles in place of 26.
                                              The interface gives no latency for programs of more
                                              than one instruction, and full-load rates are unchanged
============================================= ==========================================================

The last one is a performance loss that no limit of the specification
bounds, so it stays as a known survivor rather than a test against an
unstated latency.
