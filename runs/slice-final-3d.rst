Partition budgets at the top
============================

The first flat runs of the two routed levels (``make check-budgets`` on the
layouts of ``slice-signoff-3`` and ``blend-signoff-4``) met timing on every
path across the partition boundary, yet four of the partition's port budgets
were overrun. The partition's budgets were widened to what the top measured
(``doc/plan.rst``, Partition port budgets) and the partition was closed
again. The top was then rebuilt on the new partition views.

Cause
-----

The rebuilt top (``slice-final-3b``) overran more budgets than the first
one, although flat timing met on every path::

    FAULT u_blend_nw tile_rd_data over its max budget by 61.0 ps at u_blend_nw/tile_rd_data[34]
    FAULT u_blend_nw slot over its max budget by 37.0 ps at u_blend_nw/slot[1]
    FAULT u_blend_ne disp_* over its max budget by 34.3 ps at u_blend_ne/disp_data[62]
    FAULT u_blend_sw tile_wr_* over its max budget by 24.8 ps at u_blend_sw/tile_wr_data[51]

The partition's timing model only asks the top for what the routed
partition needs, and that is 100 to 260 ps less than its budgets allow. The
top's repair therefore sees plenty of slack on these paths and leaves them
slow. The worst read path ran from a crossbar select register through nine
slew buffers in series, 500 ps of buffering, and arrived 104 ps before the
partition's model needed it but 61 ps after its budget.

Fix
---

``flow/block_budgets.tcl`` turns each budget into a ``set_max_delay`` on the
partition pin, in the top's repair sessions after the clock tree and after
global routing. The limit is worked out from the capture side of an input
(or the launch side of an output) alone, so it stays right while repair
changes the path in between. Sign-off's constraints carry none of these.
Outputs that run straight to the top's own ports keep the top's port budget,
because a port's delay counts from a reference pin that a path constraint
does not carry.

With that, ``slice-final-3c`` overran only the scan output of the far
partition, by 16.9 ps, because scan ports were then left out of the path
constraints and the wire to the west edge took 292 ps. The functional-mode
scan budgets went from 900 to 1,000 ps.

============== ===================== ================================== =========================
run            top repair            worst overrun at SS                flat setup / hold
============== ===================== ================================== =========================
slice-final-3  model only            scan_in 217 ps, tile_rd_data 9.5   +41.6 / +8.1 ps
slice-final-3b model only            tile_rd_data 61.0 ps               pass / pass
slice-final-3c budget constraints    scan_out 16.9 ps                   pass / pass
slice-final-3d and scan at 1,000 ps  none                               pass / pass
slice-final-4  same, denser M8       none, pass at SS and FF            +33.3 / +7.8 ps
============== ===================== ================================== =========================

The flat checks of ``slice-final-3b`` to ``3d`` read the flow's own
parasitics, those of ``slice-final-3`` and ``4`` sign-off's. On
``slice-final-4`` (``clean-1``) the tightest budgets left are ``disp_*`` and
``slot`` at about 43 ps.
