Hand-off views of release 1.1, read back
========================================

``make handoff`` ran as ``handoff-3`` in the clean clone of commit c84445e
that the closing run ``clean-3`` used, after that run, and wrote
``build/handoff/`` (207 MB). Its own make found both levels' stages up to
date, so the views come from the layouts that ``clean-3`` signed off. The
MANIFEST states that both levels' sign-off reports cover the delivered
files (the partition's as rewritten by its release run on the same
layouts). It also calls the checkout dirty, because the clone by then held
the files that the closing run had regenerated (``runs/signoff.csv``,
``doc/clock_latency.rst``, the layout picture) and the top's ``rate_n3``
variant with its new partition figure. None of these is an input of a
view.

``make handoff-check`` then read the folder back in the same clone and
passed::

    HANDOFF CHECK PASS 0 faults, tolerance 5 ps: build/handoff_check/report.txt

The folder
----------

The LEF is 280.26 x 186.84 um with 362 signal pins on M4 along the west
edge and 260 on M6 along the east edge, obstructed on M1 to M8, with the
VDD and VSS straps on M9 as power pins, as in ``handoff-2``. All 624 GDS
pin labels sit inside their LEF shapes. The clock table holds the 4
partitions and the 44 clock pins of the 24 SRAMs, all within budget, and
the scan table the 22 chains. The hand-off SDC takes its numbers from
``u_color_queue.g_slot[5].slot_pos[6]`` at SS (late 438.7 ps, early
380.6 ps) and ``u_color_queue.g_slot[51].slot_pos[7]`` at FF (late
250.6 ps, early 219.1 ps).

The Liberty models against flat timing of both netlists, with the hand-off
SDC, differ by at most 2.9 ps at any port group (``scan_out``, setup at SS,
the model 2.9 ps tighter on the output delay), against 3.3 ps in
``handoff-2``. The worst model slack is +75.2 ps of setup at SS
(``retire_restart``) and +13.8 ps of hold at FF (``frag_data``).

Nothing in the folder is committed. What ``runs/handoff-1.rst`` says about
how the views are written and read back, and about what the numeric SDC
leaves out, holds unchanged for 1.1.
