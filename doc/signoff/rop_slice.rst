Sign-off of rop_slice
=====================

Excerpts of the sign-off reports of the routed top, ``slice-final-3``. The
whole run was stopped during ``drc`` because the merged GDS placed three
partition copies wrongly. LVS and DRC then ran again on the corrected GDS.

Whole run, stopped during drc
-----------------------------

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      5 of 5 items passed
    FAIL  lvs          1 of 3 items passed
            fail gds/cells: 6 cells differ between the GDS and the database: u_blend_ne (rop_blend)
            is not at its place in the GDS, ...
    ERROR power        0 of 1 items passed
            error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
    ERROR ir           0 of 1 items passed

LVS and DRC on the corrected GDS
--------------------------------

::

    PASS  lvs          7 of 7 items passed

Clocks across both levels
-------------------------

From ``make check-clocks`` on sign-off's netlists and parasitics of both
levels::

    insertion delay 514.6 ps (limit 600)
    skew between partition flops and top flops or SRAMs 73.4 ps (limit 100)
    CLOCK CHECK PASS SS
    insertion delay 294.0 ps (limit 600)
    skew between partition flops and top flops or SRAMs 42.1 ps (limit 100)
    CLOCK CHECK PASS FF
