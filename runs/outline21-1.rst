The compact outline beside 2.0
==============================

Commit 432af7a adds the compact outline of release 2.1 beside release 2.0:
the locked limits of ``rop_blend_compact`` and ``rop_slice_compact``, their
design files and sign-off configurations, and ``OUTLINE=base|compact`` in
make, which reads ``flow/LEVEL_compact.tcl`` on top of the base settings and
builds in ``build/LEVEL_compact``. The own checks now take their targets
from each level's settings. This record shows that 2.0 still builds as it
was, and that CI runs the compact levels' early checks.

2.0 unchanged
-------------

The machine was new, so 2.0 was first rebuilt from commit 666bc16, the last
commit of 2.0's records (``rebuild20-3``: ``make LEVEL=rop_blend finish
views`` and ``make LEVEL=rop_slice finish`` in main's build folder, 2 and 12
minutes). Its top compared equal to the digest that ``clean-8`` recorded::

    compare eco/rop_slice_2.0.digest.json: 0 differences not allowed, 0 allowed: PASS

Then a fresh clone of 432af7a with an empty build folder rebuilt both
levels with ``OUTLINE`` at its default (``rebuild21-1``). Every stage ran
again, because the stage scripts changed (``flow/settings.tcl`` and the
floorplan scripts), and the results are byte for byte those of
``rebuild20-3``:

====================================== ==================
file (sha256, first 16 digits)         both rebuilds
====================================== ==================
``build/rop_blend/synth.v``            d94a99400caf7a3a
``build/rop_blend/final.def``          a47698b4772f05d2
``build/rop_blend/final.v``            34a040b5bdc1de28
``build/rop_slice/final.def``          3b728a1170994d29
``build/rop_slice/final.v``            c57ac8757d7a1474
====================================== ==================

``make digest-check`` passed on ``rebuild21-1`` as well. ``clean-8``'s own
partition files are not kept, so the partition is compared with
``rebuild20-3``, whose top matched ``clean-8``'s digest.

CI
--

``.ci/run`` ran on the same clone with an empty home folder and the lock
beside it (``ci-dry-16``), while the compact levels were built and signed
off on the same machine::

    model      PASS    20 s  python3 -m pytest -q model/tests tests/floorplan
    bench      PASS   481 s  make bench
    unit-mask  PASS    19 s  make unit-mask
    early      PASS   539 s  make early
    place      PASS     2 s  make ci-place
    equiv      PASS    12 s  make ci-equiv
    floorplan  PASS    16 s  make checks
    compact    PASS    17 s  make ci-compact
    ci: 8 passed, 0 failed

It took 18 minutes 37 seconds. ``make early`` now also places the compact
partition and runs ``signoff run --early`` on both compact levels::

    SIGNOFF PARTIAL rop_blend_compact (not signed off): 5 passed
    SIGNOFF PARTIAL rop_slice_compact (not signed off): 4 passed; not applicable: placement

``make ci-compact`` runs the floorplan check on the compact partition after
legalization. On its global placement the check fails, as it should, since
the global placer leaves cells in the macro halos until legalization
(79 cells in ``build/rop_blend_compact/global_place.def``).

Not run here: sign-off of any level, which ``trial21-1`` and ``clean-9``
cover.
