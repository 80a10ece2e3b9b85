State index 4 on the 1.3 design
===============================

Release 1.4 puts the new register ``CLEAR_MODE`` at state index 4 (the
specification, section Release 1.4). Neither the partitions nor the locked
vectors can change after that, so two things were shown on the 1.3 design
first (``index-1``). No locked vector sends a state word to index 4, and a
word to any index from 4 to 14 changes no register at either level. Both
hold, so index 4 stays. The RTL and the netlists are those of the 1.3 build
(``build/rop_slice`` and ``build/rop_blend``, not rebuilt).

Locked vectors
--------------

``tests/state_indexes.py`` counts the state words of every ``ops.hex`` by
index and, with ``--free 4``, fails on any word to index 4. It also fails on
a line that is not an op word or has an unknown op code. On the locked
folders it prints::

    folder            0     1     2     3     4     5 ...    14    15
    programs         75    59    59     0     0     0 ...     0     0
    write_disable   207    42    43    32     0     0 ...     0    32
    total           357   181   181    32     0     0 ...     0    32
    STATE INDEX PASS: index 4 free in 13 files

Indexes 3 and 15 are the only ignored ones that the locked vectors send, and
both come from write_disable. On the hand-written bad input in
``tests/cases/checks/state_index_bad`` (one word to index 4 and one cut line)
it prints two ``FAULT`` lines and ``STATE INDEX FAIL`` and exits 1.

The state_index run
-------------------

Before this run, random seed 3 checked no pixel data at all. Its only resolve
follows a clear, and its first segment ends in a reset with nothing resolved.
So a word taken for a register could only be seen if we added resolves.

``tests/gen_cases.py`` now writes ``tests/cases/vectors/state_index``. It
carries the traffic of random seed 3 from the same generator and seed, and
a second random generator adds the extra packets. Two words to the free
indexes are sent at the start of every chunk, with the indexes drawn from a
shuffled deck of 4 to 14, and a resolve is sent at the end of every chunk.
The chunk that ends in the reset gets neither, so that reset still meets
its quads in flight. The low byte of each word is the start of a loaded
program, so a word taken for CTRL runs a program that the model knows. No
locked program reads ``c1``. A tail therefore loads the constants probe and
sends one word to each free index, with eight quads after each one.

The generator also runs 48 copies of the model beside the real one, each with
one decoder (CTRL, CONST0, CONST1 or the top's mask copy) comparing only some
index bits. Every decoder that takes a free index for its register must change
some resolve, or the run is not written. All 48 do. Without the tail, 15 of them
changed no resolve (every CONST1 case and three CONST0 cases).

Regenerating every run into a scratch copy of the repository gives the 13
locked folders byte for byte. In state_index, the quads, kills, resets and
``rsv_ready`` changes of random seed 3 appear unchanged and in the same
order. Every added packet sits at a chunk boundary, where seed 3 already
waits for the queue to drain. In both design files the run
``+test=random +seed=3`` is replaced by ``+test=state_index +seed=3``. Each
bench keeps twelve runs, and ``random_3`` stays in the tree but no longer
runs.

============================ ========= ========= ===========
run                          resolves  beats     cycles
============================ ========= ========= ===========
``random +seed=3``           1         256       4,388
``state_index +seed=3``      14        3,584     9,385
============================ ========= ========= ===========

Since run ``mutants-3``, the state_index folder also ends with the tests for
two survivors of the top's second mutant draw (``mutants-2``). The run now
has 1,353 ops instead of 1,084, and 16 resolves in 11,766 cycles, and its
first 14 resolves are unchanged.

Results
-------

Commands, from the project root::

    python3 tests/gen_cases.py state_index
    python3 tests/state_indexes.py --free 4
    signoff run signoff/rop_slice.toml --only lock,design,bench,gatesim -j 4 --out build/h1/slice
    signoff run signoff/rop_blend.toml --only lock,design,bench,gatesim -j 4 --out build/h1/blend
    signoff lock

========= ====== ====== ============ ================ ==========================
level     lock   design bench        gatesim          verdict
========= ====== ====== ============ ================ ==========================
rop_slice pass   pass   15 of 15     24 of 24, 122 s  SIGNOFF PARTIAL, 4 passed
rop_blend pass   pass   15 of 15     24 of 24, 178 s  SIGNOFF PARTIAL, 4 passed
========= ====== ====== ============ ================ ==========================

The state_index run passes on the RTL and on both netlists of each level,
from all four starts, with 3,584 beats checked each time. The figures are
unchanged (``bench_cycles=3631``, quad rate 100, latency 13). ``signoff
lock`` prints ``LOCK PASS``.

Four decoder faults were then planted in scratch copies of the RTL under
``build/h1/faults``. Each copy was built with the Verilator command of
``tests/run_bench.sh`` and run on state_index and on all 13 locked runs.

=================== ======================================== ================= ===========
fault               change                                   state_index       locked runs
=================== ======================================== ================= ===========
``ctrl_bits_1_0``   partition CTRL compares index bits 1:0   fails, resolve 1  13 pass
``ctrl_no_bit_2``   partition CTRL ignores index bit 2       fails, resolve 1  13 pass
``mask_bits_1_0``   top's mask copy compares index bits 1:0  fails, resolve 1  13 pass
``const1_bits_1_0`` partition CONST1 compares index bits 1:0 fails, resolve 13 13 pass
=================== ======================================== ================= ===========

For example, the mask copy fault fails with::

    BENCH FAIL edge 1161 op 204: resolve 1 row 11 pixel (22,0): got 311430c73e5e40d5, expected 39e338793e5e40d5

Decoders in the netlists
------------------------

We traced each load enable back to registers in both netlists of each level.
Every decoder compares all four index bits. The routed netlists add
only buffers and inverter pairs to the synthesized cones and resize a few
gates (``_26618_`` is AO32x2 there), and the instance names are the same.

================ ======================================================== ===============
register         load enable (synthesized and routed)                     index bits
================ ======================================================== ===============
partition CTRL   ``u_state.u_ctrl_gate.u_icg`` ENA from AO32 ``_26217_``: ``[3:0]`` = 0
                 AND3 ``_26214_`` of ``!disp_row_q[3:1]``, the state
                 valid AND3 ``_26215_``, ``!disp_row_q[0]``, or reset
partition CONST0 ``u_constant0_gate`` ENA from AO32 ``_26618_``: the      ``[3:0]`` = 1
                 same ``_26214_`` and ``_26215_``, and ``disp_row_q[0]``
partition CONST1 ``u_constant1_gate`` ENA from AO21 ``_26621_``: AND4     ``[3:0]`` = 2
                 ``_26620_`` of ``!disp_row_q[0]``, ``disp_row_q[1]``,
                 ``!disp_row_q[3:2]``, with ``_26215_``
top mask copy    D of the six ``u_write_mask.*`` flops through OAI22      ``[67:64]`` = 0
                 (``_24174_`` to ``_24570_``), loaded by AND5
                 ``_24171_`` of state apply (``_18284_``) and
                 ``!u_ingress.port_data[67:64]``
================ ======================================================== ===============

Each CTRL, CONST0 and CONST1 flop takes ``disp_data_q`` and reset alone at its
D pin and is clocked from its own gate, so the gate enable is its whole load
condition. The partition ignores ``disp_row_q[7:4]``, which the top sends as
zero with every state word. ``disp_row_q`` and ``port_data`` flops store their
input true, so ``QN`` is the complement.

Not run and found
-----------------

Coverage, mutants, equivalence and every layout and timing check were not
run, and neither was the four-state simulation. The fault copies and the
tracer that read the netlists are scratch files and are not in the
repository. ``tests/run_bench.sh`` still lists ``+test=random +seed=3``. The
check of the bad input is not yet in the own-check selftest, because that
script runs make targets and ``tests/state_indexes.py`` has none. Moving
seed 3 into state_index lengthens the run from 4,388 to 9,385 cycles, and
gate simulation of it on the routed top took about 2.2 s a start.
