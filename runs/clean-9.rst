Closing run of release 2.1, both outlines
=========================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit 5377ca7 with empty build and home folders and the lock beside it.
It built and signed off all four levels in 120 minutes::

    SIGNOFF PASS rop_blend: 28 passed
    SIGNOFF PASS rop_slice: 29 passed
    SIGNOFF PASS rop_blend_compact: 28 passed
    SIGNOFF PASS rop_slice_compact: 29 passed
    own checks failed: none (both outlines)

The 2.0 top compared equal to its digest, and ``make digest OUTLINE=compact``
wrote ``eco/rop_slice_compact_2.1.digest.json`` from this run. A second
build of the compact levels in another clone (``rebuild21-2``) compared
equal to it. The compact final DEFs are byte-identical to those of
``trial21-1``, so the figures of ``runs/trial21-1.rst`` are this run's.

Fault found after the run: the compact slice's flat own checks (flat
timing, clocks, budgets, coupling, SRAM slew) read the 2.0 netlists,
because the outer make exported the first outline's inputs. The Makefile
now clears them for each outline. On the byte-identical compact layouts
``make OUTLINE=compact own-checks`` passed every check (``own21-1``). A
clean run with the fix, the hand-offs from this run and the compact release
runs were not run.
