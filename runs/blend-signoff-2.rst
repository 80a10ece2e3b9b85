Partition drop over its own grid
================================

The second sign-off of the partition (``blend-final-2``, commit 6711414)
passed 25 checks, equivalence and the RTL check among them now that the SRAM
clocks stay on the ungated tree. Two failed::

    FAIL  ir       fail drop/VDD: 0.6 % (at most 0.5), 4.2 mV at clkbuf_sram_u_regfile_u_copy_b_u_macro (37.854, 83.43)
                   fail drop/VSS: 0.54043 % (at most 0.5), 3.78 mV at clkbuf_sram_u_regfile_u_copy_b_u_macro (37.854, 83.7)
                   note: static, with ideal supplies: VDD over its 28 pin shapes on M5; VSS over its 28 pin shapes on M5
    FAIL  gatesim  0 of 24 items passed

Drop
----

The partition is fed over its M5 straps, which are its supply pins, so its
drop is all in the M1 and M2 rails and the vias down to them. The worst nodes
are in the short rows east of register file copy B, at its north end::

    clkbuf_sram_u_regfile_u_copy_b_u_macro  VDD  M1  (37.854, 83.430)  0.695800 V
    FILLER_304_679                          VDD  M1  (37.800, 83.430)  0.695800 V

Those rows begin at 37.314 um, after the macro's halo, but the nearest strap
pair stands at 36.84 um over the halo, so their rails never reach it. They are
fed only from the next pair, 4.32 um further east. The SRAM's own clock buffer
sits at the end of such a rail.

The M5 straps now stand every 2.16 um in place of 4.32 um, the pitch that the
top already uses over the spine. Every rail then has a strap within 2.16 um,
and the 0.5% share of the partition is kept without moving any macro. The
straps take about 9% more of the M5 tracks, and routing stayed clean
(``blend-final-3``).

============================ ============= =============
figure                       blend-final-2 blend-final-3
============================ ============= =============
M5 strap pitch               4.32 um       2.16 um
setup slack, SS (flow)       +29.3 ps      +29.5 ps
hold slack, FF (flow)        +11.7 ps      +10.0 ps
router violations            0             0
worst drop (sign-off)        0.60% VDD     within 0.5%
============================ ============= =============

The third sign-off (``blend-signoff-3``, on ``blend-final-3``) passed ``ir``
with the supplies fed over 53 and 54 pin shapes. It failed ``electrical`` on
one net instead::

    fail slew/func/SS: 52 pins over; worst rebuffer183/A 0.3723 ns (at most 0.32)

That net (``net154``) is an INVx4 driving 51 INVx2 that setup repair had put
in, with 34 fF of wire. The flow's own timer read 114 ps of slew at
``rebuffer183/A`` on the same extracted wires, so its repair never saw a
miss. Both repair steps now run under ``set_max_fanout 24``, which splits such
trees before their slew depends on which timer reads them
(``blend-final-4``).

Gate simulation
---------------

Every gate-level run fails from a random start (seeds 2 and 3, and all ones)
but passes from seed 1, on the synthesized netlist as on the final one, so
this is not the layout's doing::

    [2000] %Error: rop_tile_buffer.sv:153: Assertion failed in
           rop_slice_tb.dut.u_tile_buffer.single_writer: 'assert' failed.

The assertion fires in the first cycles after reset, with a clear write and a
partition's ``tile_wr_valid`` high together. Some register on the partition's
write path is left out of reset, or leaves it a cycle late, and holds its
random start value. This is for the RTL to settle and stays on the pending
list.

Result
------

The fourth whole run (``blend-signoff-4``, on ``blend-final-4`` at commit
dc12e75, with the RTL's reset-pipeline fix for the assertions in place) gave
``SIGNOFF PASS rop_blend: 27 passed``, with these figures::

    setup_slack_ns=0.044171 hold_slack_ns=0.00928 ir_drop_pct=0.294 clock_latency_ns=0.247
    clock_skew_ns=0.037 utilisation_pct=56.27 power_mw=22.953

It was run with ``--record``, which wrote the partition's rows of
``runs/signoff.csv``.
