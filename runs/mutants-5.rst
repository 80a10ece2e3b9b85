Survivors of the second mutant draws
====================================

The second draws on the release 2.0 RTL (``mutants-4``) left four survivors
with neither a test nor a proof: mutants 14, 23 and 92 of the partition's
draw and mutant 27 of the top's. We drew both again to read each mutant's
exact text, then asked two questions of each one. Does the specification
fix an edge or a value at the ports that the mutant changes? If not, is
the mutant equivalent to the RTL at the partition's ports? No test could
be written from the specification, and no survivor was proved equivalent,
so all four stay survivors. What each one changes, and where it shows,
is given below.

The RTL, bench, vectors and design files were those of commit 666bc16. No
design file, locked vector folder or sign-off configuration was changed.

The draws again
---------------

::

    signoff run signoff/rop_blend.toml --only mutants --seed 2 -j 4 --out build/mutants5/blend_seed2_base
    signoff run signoff/rop_slice.toml --only mutants --seed 2 -j 4 --out build/mutants5/slice_seed2_base

Both give the counts and survivors of ``mutants-4``:

=================== ========= ================================= ========== ===========
run                 level     caught (all, control)             survivors  wall time
=================== ========= ================================= ========== ===========
``blend-seed2-2``   rop_blend 28 of 30, 19 of 20                14, 23, 92 184 s
``slice-seed2-2``   rop_slice 29 of 30 (2 proved equivalent),   27         442 s
                              20 of 20
=================== ========= ================================= ========== ===========

The mutated netlist of each draw (``mutants/mutated.v``) shows which bit
each mutant sets. The same changes are written as patches against the RTL in
``tests/cases/mutants/``, and both tools below apply those patches.

====== =============================== ==============================================================================
number place                           change
====== =============================== ==============================================================================
14     ``blend_thread.sv:353``         ``written[0]`` is ``result_thread == 0``, so thread 0 counts as written
                                       whenever the post-operation register names it, with or without a valid write
23     ``blend_writeback.sv:65``       ``park_valid`` is ``post_valid & post_last``, so a result that goes straight
                                       to the tile-write register is also parked
92     ``blend_thread.sv:353``         ``written[11]`` is ``result_write``, so thread 11 counts as written when any
                                       thread writes a register
27     ``blend_thread.sv:416``,        the thread named by the read-stage register counts as writing in every
       ``u_blend_nw`` only             cycle, whether that stage is valid and whether its instruction writes
====== =============================== ==============================================================================

What the specification fixes
----------------------------

At the ports, the specification fixes every result and the order of retire
credits. It gives exact write and credit edges only for a quad that meets no
other traffic (*Maroua-ROP interface*, section Programs of more than one
instruction). Under contention it leaves the issue order free and bounds only
the rates, at 95% of 4/N. None of the four mutants changes a result. Each of
them changes only when a thread fetches or where a word is kept, so a test
from the specification would need an isolated quad whose edges move.

Mutant 14 unblocks thread 0 only in a replay cycle where the post-operation
register still names thread 0 without a write. That register keeps its
thread across pipeline bubbles, so this needs thread 0 to have the pipe to
itself for three cycles while its own write is in flight. The four pixels of
a quad take turns at the issue slot, so in every replay cycle of an isolated
quad the register names another pixel's thread. Thread 11 (mutant 92) lives
in quad slot 2, which a partition only uses while it holds three quads. For
mutant 23, a thread is freed in the same cycle as the extra park, and a free
thread's source word is read by nothing until its next pixel writes it
again (``mutants-4`` gives the argument and the assertions that held it on
the locked runs). For mutant 27, the extra writing flag matters only when
threads of different quads compete for the issue slot, as ``mutants-4``
found on the locked ``random`` run.

The partition's ports side by side
----------------------------------

``tests/mutant_pair.sh`` builds the partition and a patched copy (modules
renamed ``m_*``) into one Verilator bench, ``tests/mutant_pair_tb.sv``, that
drives both with the same random stream and compares every tile write and
done at the ports in every cycle. The stream loads six programs (two to
four instructions, with and without dependent instructions, and one
single-instruction program), changes ``CTRL`` every 50 quads with nothing in
flight, keeps at most four quads outstanding and obeys the pixel order of the
slot rule. Each seed sends 2,000 quads. Four kinds of stream were run from
seeds 1 to 20:

========== =====================================================================
stream     what the partition receives
========== =====================================================================
full       quads of four pixels, with random gaps, as the top sends them
partial    quads of one to three pixels, which the top never sends
single     quads of one pixel, which the top never sends
state      full quads, with a ``CTRL`` word before a fifth of them while others
           are in flight, which the top never sends
========== =====================================================================

::

    PAIR_DIR=build/mutants5/pair tests/mutant_pair.sh none
    PAIR_DIR=build/mutants5/pair tests/mutant_pair.sh tests/cases/mutants/blend_seed2_14.patch

and the same for the other three patches. Seeds whose ports differ, of 20:

================= ======== ======= ======= ======= ========================
run               mutant   full    partial single  state
================= ======== ======= ======= ======= ========================
``pair-none-1``   none     0       0       0       0
``pair-14-1``     14       0       0       2       0
``pair-92-1``     92       0       16      19      0
``pair-23-1``     23       0       0       0       16
``pair-27-1``     27       19      20      20      20
================= ======== ======= ======= ======= ========================

The unmutated copy agrees on every stream, and mutant 27 differs in 19 of 20
full streams, so the comparison does fail where the ports differ::

    full     19 of 20 seeds differ  seed 1, DIFFER cycle 1913: tile write 0 5c 5b8045c455377c00, done 0 00 against tile write 1 a9 1e527c00c1287c00, done 0 00

Mutants 14, 92 and 23 change the partition's ports only on streams that the
top never sends. With one-pixel quads, thread 0 does get the pipe to
itself, and the mutant then writes a pixel and reports a quad done in a
cycle where the RTL does not::

    single    2 of 20 seeds differ  seed 2, DIFFER cycle 12005: tile write 0 40 7c007e00b0587c00, done 0 00 against tile write 1 60 df4efc00a34e7c00, done 1 2c

With a ``CTRL`` word among quads in flight, the first-word register is read
again while pixels are arriving, and a thread can be freed while a later
instruction of it is still in the pipe. The tile word then differs, which
fits mutant 23 handing that instruction the parked result in place of its
source::

    state    16 of 20 seeds differ  seed 1, DIFFER cycle 39939: tile write 1 af 3913efcdfc001642, done 1 39 against tile write 1 af 5e4df0b9fc00cc05, done 1 39

So none of the three is equivalent at the partition's own ports, and the
partition's draw judges the mutants there, with free inputs. At the top they
could still be equivalent, since the dispatcher sends only four-pixel quads
and holds every in-band word until all earlier quads have retired. Mutant 27
changes edges on full quads too, as in ``mutants-4``, and it is not
equivalent at either level.

Equivalence runs
----------------

``tools/mutant_equiv.sh`` (see ``tools/README.rst`` for the tools) builds a reference from the RTL and synthesizes the
patched copy with every register kept under its RTL name, then compares the
two from a reset of three cycles with ``scan_en`` held at 0 and the scan
outputs taken off. The SRAMs are built from their behavioural models on both
sides, because with the macros as boxes the check compares their pins, and
mutants 14 and 92 add reads at those pins. Registers that no reset sets, the
SRAM words among them, power up alike on both sides. Only exit 0 passes::

    THREADS=2 tools/mutant_equiv.sh none build/mutants5/equiv/control 900
    THREADS=2 tools/mutant_equiv.sh tests/cases/mutants/blend_seed2_23.patch build/mutants5/equiv/blend_seed2_23 1200

and the same for mutants 14 (1,500 s) and 92 (900 s). Each mutated netlist
has about 108,900 cells and 32,155 registers, most of them the SRAM models'
bits.

====================== ======== ====== ==========================================================
run                    mutant   exit   verdict
====================== ======== ====== ==========================================================
``mutequiv-none-1``    none     0      equivalent, certificate accepted
``mutequiv-23-1``      23       2      inconclusive, no relation between the registers found in
                                       1,013 s of 1,200
``mutequiv-14-1``      14       2      inconclusive, no relation between the registers found in
                                       1,268 s of 1,500, its only unmatched point at ``blocked[0]``
``mutequiv-92-1``      92       2      inconclusive, no relation between the registers found in
                                       840 s of 900
====================== ======== ====== ==========================================================

A first run for mutant 23 (``mutequiv-box-23``, a job written by hand, with
the SRAMs as boxes and the default power-up rule) ended with exit 1 in
162 s. Its difference lies at the register file's write-data pin in frame 79,
on a stream with microcode and state words among the pixels, which is the
same case as the ``state`` streams above.

These runs settle nothing beyond the pair bench. A proof at the partition's
ports cannot succeed for mutants 14, 23 and 92, since the pair bench shows
each of them there. The equivalence checker holds inputs only at constants, so the
dispatcher's rules cannot be given to it as assumptions, and a proof at the
top, with four copies of the partition and its SRAM models, was not tried.

What stays open
---------------

All four remain survivors, and both draws still pass their bars with the
same counts. No test was added to the bench, because no result or edge
that the specification fixes separates any of them from the RTL. No change
to ``designs/rop_blend.json`` or ``designs/rop_slice.json`` is needed.

====== ==========================================================================================
number reason it stays
====== ==========================================================================================
14     shows at the partition's ports only with one-pixel quads, and in no isolated quad
92     shows at the partition's ports only with quads of fewer than four pixels
23     shows at the partition's ports only with a state word among quads in flight
27     changes the issue order under contention, which the specification leaves free
====== ==========================================================================================

Equivalence at the top, or at the partition under the dispatcher's rules,
was not proved for 14, 23 and 92. The bench, coverage and gate simulation
were not run again, since no test changed.
