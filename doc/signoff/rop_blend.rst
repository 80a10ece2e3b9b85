Sign-off of rop_blend
=====================

Excerpts of the sign-off reports of the routed partition. The last whole
run, on ``blend-final-4``, passed.

Whole run on blend-final-4
--------------------------

::

    PASS  ir           2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    figures: cell_area_um2=3979.2 power_mw=22.953 period_ns=1.25 setup_slack_ns=0.044171 hold_slack_ns=0.00928
    SIGNOFF PASS rop_blend: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Whole run on blend-final-3
--------------------------

::

    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 53 pin shapes on M5; VSS over its 54 pin shapes on M5
    PASS  slack        36 of 36 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 52 pins over; worst rebuffer183/A 0.3723 ns (at most 0.32)
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload: fails from seed2, seed3, ones: %Error: rop_tile_buffer.sv:153:
            Assertion failed in rop_slice_tb.dut.u_tile_buffer.single_writer
    figures: power_mw=22.955 period_ns=1.25 setup_slack_ns=0.039333 hold_slack_ns=0.009877
    SIGNOFF FAIL rop_blend (not signed off): 25 passed; failed: gatesim, electrical

Slack and electrical on blend-final-4
-------------------------------------

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=1.25 setup_slack_ns=0.044171 hold_slack_ns=0.00928
    SIGNOFF PARTIAL rop_blend (not signed off): 2 passed
