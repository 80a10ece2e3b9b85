Release 1.4 rebuilt against its own limits
==========================================

From release 2.0 on, the locked limits hold the 900 MHz period and macro
power, so release 1.4 is rebuilt without the locked files beside its
checkout. Sign-off then compares no lock and judges each configuration
against the limits that the commit itself holds (1.25 ns, the 800 MHz macro
power). Both runs used one fresh clone with no locked files beside it, an
empty home folder and ``make signoff THREADS=8``.

``r14-rebuild-1`` checked out ea9c41d, the commit of ``clean-6``, and took
49 min 10 s. It rebuilt both levels of 1.3. The top compared equal to the
1.3 digest, the metal-only fix changed M1 to M4 and V1 to V3 as in
``clean-6``, and the own checks passed on the fixed slice::

    SIGNOFF PASS rop_blend: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF FAIL rop_slice-metal (not signed off): 30 passed; failed: record; not applicable: lock, antenna, rebuilt
    own checks failed: none

The record check failed because ea9c41d's ``runs/signoff.csv`` has no rows
for ``rop_slice-metal``. They were written by ``clean-6`` and committed after
it::

    record  run  runs/signoff.csv has no row for rop_slice-metal: run once with --record, and commit it

``r14-rebuild-2`` checked out 6d19b0d, the last commit of release 1.4, in
the same clone. Later commits of 1.4 change documents, records and the fix's
picture only, so every stage's inputs were unchanged and no layout was
rebuilt. The three sign-offs and the own checks ran again in 38 min 53 s::

    SIGNOFF PASS rop_blend: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS rop_slice-metal: 31 passed; not applicable: lock, antenna, rebuilt
    own checks failed: none

So release 1.4 rebuilds and signs off from 6d19b0d without the lock beside
it. The lock check reads "not applicable" in these runs, and neither run
made a DRC draw other than sign-off's seed 0 or a hand-off.
