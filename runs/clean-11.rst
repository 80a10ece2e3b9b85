Closing run of release 2.2, both outlines
=========================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit ec40c9f with empty build and home folders and the lock beside it.
It built and signed off all four levels in 116 minutes::

    SIGNOFF PASS rop_blend: 28 passed
    SIGNOFF PASS rop_slice: 29 passed
    SIGNOFF PASS rop_blend_compact: 28 passed
    SIGNOFF PASS rop_slice_compact: 29 passed
    own checks failed: none (both outlines)

The top RTL is that of 3554013 (same-position issue at 12 edges, handshake
outputs cleared at reset entry), and the top flow holds the fragment and
ingress paths 30 ps longer with a hold margin of 15 ps. The partitions are
unchanged from release 2.0 and 2.1.

Digests of both routed tops, ``eco/rop_slice_2.2.digest.json`` and
``eco/rop_slice_compact_2.2.digest.json``, were recorded from this run. The
trial layouts of ``ports22-3``, built from the same inputs in another
checkout, compared equal to both (``rebuild22-1``, 0 differences).

================================ ==================== ====================
figure                           base                 compact
================================ ==================== ====================
setup at SS, partition and top   +6.6 ps, +0.5 ps     +29.9 ps, +11.5 ps
hold at FF, partition and top    +7.5 ps, +12.5 ps    +8.1 ps, +9.7 ps
flat setup and hold, nominal     +11.7 ps, +7.4 ps    +31.2 ps, +8.1 ps
coupling bound, hold at FF       +4.0 ps              +3.9 ps
power at TT, partition and top   14.00 mW, 120.01 mW  13.96 mW, 120.04 mW
static drop, partition and top   0.144%, 1.079%       0.112%, 1.249%
insertion delay, SS and FF       533.5 ps, 307.2 ps   536.6 ps, 313.9 ps
skew, SS and FF                  56.4 ps, 49.5 ps     67.0 ps, 45.6 ps
SLVT, partition, top, slice      18.5%, 8.6%, 16.8%   19.8%, 9.6%, 18.1%
hold buffers, top                7.14%                7.16%
SRAM input slew at SS            124.9 ps             126.0 ps
cells, top synthesized, placed   14,338, 23,980       14,338, 23,822
mutants, all and control         100/100 (partition), 90/100 (top)
quad rate, latency               100, 13
rate at N = 2 and N = 3          99.81%, 99.71%
================================ ==================== ====================

The base top's setup of +0.5 ps at SS is the thinnest figure. Its hold
buffers rose from 4.47% (clean-8) to 7.14% of the top's cell area with the
larger margins, under the 10% limit.

Not run on this layout: the hand-off of either outline and its check, the
release runs (``--release``), DRC seeds beyond sign-off's own, and a top
congestion map. The compact top's ``done_*`` paths carry five to eight hold
buffers each, whose cause was not traced; their budgets are met by 9.8 ps
and more in ``ports22-3``.
