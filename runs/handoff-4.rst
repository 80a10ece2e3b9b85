Hand-off views of release 1.2, read back
========================================

``make handoff HANDOFF_RUN=handoff-4`` ran in the clean clone of commit
4c50bbc that the closing run ``clean-4`` used, after that run, and wrote
``build/handoff/`` (208 MB) from the ECO's layout. Called at the
partition's level, its make found the patched copy's stamp changed (the
stamp then took the calling level's settings) and remade the copy, the
reference synthesis and the ECO stage. The ECO is deterministic at a fixed
thread count, and the MANIFEST shows the remade GDS with the digest that
``clean-4``'s sign-off read (``unchanged since that run``), so the views
are those of the signed-off layout. Commit 00e0b91 takes the level's
settings out of that stamp. The MANIFEST also calls the checkout dirty,
for ``runs/signoff.csv`` and ``doc/clock_latency.rst``, which the closing
run rewrote and which no view is made from.

``make handoff-check`` then read the folder back in the same clone and
passed::

    HANDOFF CHECK PASS 0 faults, tolerance 5 ps: build/handoff_check/report.txt

The folder
----------

The LEF, pins, power pins and obstructions are those of ``handoff-3``: 280.26
x 186.84 um, 362 signal pins on M4 along the west edge and 260 on M6 along
the east edge, and all 624 GDS pin labels inside their LEF shapes. The scan
table lists chain 4 with 669 flops (inverting, as before). The hand-off SDC
takes its numbers from ``u_resolve.g_skid[0].entry_data[98]`` at SS (late
437.2 ps, early 382.3 ps) and ``u_kill_table.g_entry[10].entry_mask[9]`` at
FF (late 250.3 ps, early 219.5 ps). The ECO's loads on the top's registers
moved the arrivals by a few picoseconds, and the register nearest the mean
changed with them. With the numbers, outputs lose at most 34.4 ps at SS and
17.6 ps at FF against the reference registers, and inputs nothing.

The Liberty models against flat timing of both netlists differ by at most
2.9 ps at any port group (``scan_out``, setup at SS), as in ``handoff-3``.
The worst model slack is +76.7 ps of setup at SS (``retire_restart``) and
+14.2 ps of hold at FF (``frag_data``).

Why ``scan_out`` came out tighter in 1.1
----------------------------------------

With the hand-off SDC's numbers, the top's ``scan_out`` ports lost up to
46.0 ps of setup slack at SS against the slice's own constraints in 1.1,
where they had lost 22.6 ps in 1.0. We rebuilt the top of 1.0 from 7b87c97
on this machine and read both tops' functional constraints at SS as
``make handoff`` does, once with the reference register and once with the
numbers (``sdc-1.0``, ``sdc-1.1``). Both rebuilds gave exactly the reference
registers and arrivals of ``handoff-2`` and ``handoff-3``.

The loss is the clock reconvergence credit. Against the reference register
the timer credits the pessimism of the clock path that the launching flop
and the reference register share, and a number carries no such credit. In
1.1 the reference register is ``u_color_queue.g_slot[5].slot_pos[6]``, and
chain 4 ends at ``u_color_queue.g_slot[6].slot_pos[2]``, which shares most of
its clock path, so the credit is 46.0 ps. In 1.0 the reference
register was ``u_resolve.g_skid[0].entry_data[14]``, and the chain ended at
``u_kill_table.g_entry[23].entry_mask[8]``, with a credit of 22.6 ps
(``scan_out[4]``, setup at SS):

========= ======================================= ==================================== ======= ===============
release   end of chain 4                          reference register at SS             credit  slack, numbers
========= ======================================= ==================================== ======= ===============
1.0       ``u_kill_table.g_entry[23].entry_mask`` ``u_resolve.g_skid[0].entry_data``  22.6 ps +341.7 ps
1.1       ``u_color_queue.g_slot[6].slot_pos``    ``u_color_queue.g_slot[5].slot_pos`` 46.0 ps +336.6 ps
========= ======================================= ==================================== ======= ===============

The reference register is chosen by its arrival alone (nearest the mean),
so where it lands among the chain ends is chance, and the numbers stay
safe, only more pessimistic for the outputs near it. The functional outputs
lose at most 21.1 ps in 1.1 (22.6 ps in 1.0). Separately, the reference
register's early arrival at SS fell from 394.0 to 380.6 ps with the 1.1
tree, which moves every output number by 13.3 ps (``scan_out`` from 231.0 to
244.4 ps in functional mode), and the partitions' chains moved by -45.0 to
+64.0 ps of slack with the top's repair buffers on their ends. The worst
``scan_out`` slack with the reference register is +203.3 ps in 1.1.
