First sign-off of the routed partition
======================================

``signoff run signoff/rop_blend.toml -j 8`` on the first routed partition
(``blend-final-1``, flow of commit 4d03911 with the RTL then in the work tree)
ended in ``SIGNOFF FAIL`` with 22 checks passed. Slack, clocks, electrical,
routing, DRC and LVS passed. These failed::

    FAIL  equiv   fail macros: 5 of 367 macro inputs differ from the synthesised netlist:
                  u_ucode.u_sram.u_macro/clk, u_regfile.u_copy_b.u_macro/rclk, ...
    FAIL  rtl     fail registers: 10 of 4338 registers' next states differ from the RTL:
                  u_port.done_tag[0], u_port.done_tag[1], ...
    FAIL  gatesim 0 of 24 items passed
    ERROR power   the workload test=workload fails on the final netlist: BENCH FAIL watchdog:
                  no progress for 6000 cycles at op 70
    ERROR ir      (the same workload)
    ERROR record  runs/signoff.csv has no row for rop_blend

Cause
-----

The SRAM clock pins are taken off the clock net before the tree is built and
given a buffer of their own afterwards. In this run the buffer hung on the net
that feeds the nearest leaf buffer, and near the SRAMs that net lies behind a
clock gate (``clknet_0__04579_`` is the gated branch of ``_04579_``). The
register files and the microcode SRAM were then clocked only when that gate
was open, which the equivalence checks saw at the macro pins and the workload
saw as a stall.

The ``done_tag`` registers and the gate simulation of the synthesized netlist
are not layout faults. The RTL was being changed while this run synthesized,
so the netlist and the RTL that sign-off read were not the same version.

Fix
---

``flow/cts.tcl`` now takes only the ungated part of the tree as candidates,
walking from the ``clk`` port through tree buffers alone. Among those within
80 um of the SRAM it picks the net whose arrival lands the SRAM at the flops'
mean. A second pass measures each SRAM's own buffer delay and moves its buffer
to a better net where there is one. The partition was then rerun from
synthesis on committed RTL (``blend-final-2``), and sign-off was run again
with ``--record`` to write the first row of ``runs/signoff.csv``.

============================ ============== ==============
figure                       blend-final-1  blend-final-2
============================ ============== ==============
setup slack, SS              +20.5 ps       +29.3 ps
hold slack, FF               +8.9 ps        +11.7 ps
router violations            0              0
mean flop latency, SS        not kept       234.6 ps
SRAM clock pins, SS          gated branch   208.6 to 245.3 ps
============================ ============== ==============

Both columns are the flow's final report. Sign-off read +27.4 ps and +8.7 ps
on ``blend-final-1`` (``setup_slack_ns=0.027357``, ``hold_slack_ns=0.008729``).
