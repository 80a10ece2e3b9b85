First closing run with the port fixes, both outlines
====================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit b83fa06, the first with the corrected top RTL and the
``same_position`` run, with empty build and home folders and the lock beside
it. It built and signed off all four levels in 118 minutes::

    SIGNOFF PASS rop_blend: 28 passed
    SIGNOFF PASS rop_slice: 29 passed
    SIGNOFF PASS rop_blend_compact: 28 passed
    SIGNOFF PASS rop_slice_compact: 29 passed
    own checks failed: check-coupling (base)
    own checks failed: check-floorplan check-budgets check-coupling (compact)

Sign-off passed, but four own checks did not, so this run does not close
the release. Its base top is equal to the trial layout of ``ports22-1`` by
digest (``make digest-check`` against a digest of that layout, 0
differences).

What failed
-----------

=================== ========= ================================================
check               outline   finding
=================== ========= ================================================
coupling bound      base      -3.4 ps of hold at FF, ``u_ingress.port_data[90]``
                              to ``u_queue_1``'s ``wdata_in[26]``, 6 endpoints
                              on the queue bus below 0
coupling bound      compact   -1.0 ps of hold at FF
port budgets        compact   ``done_*`` over the 300 ps budget by 3.4 to
                              24.5 ps at SS, ``u_blend_se/done_tag[5]`` worst
floorplan           compact   ``scan_in[5] branches or stops after 83 flops``
=================== ========= ================================================

The queue bus paths had 21.6 ps of hold nominally and lost up to 25.7 ps with
the coupling left out, more than the 20 ps coupling margin that the flow
gives them. The compact top's ``done_*`` paths each carry five to eight hold
buffers from the repair after the tree and after global routing, which the
routed top's own timing shows with 112 ps of hold to spare on the worst.
Their cause was not traced.

The floorplan fault was the check's. Repair had rebuffered one hop of the
compact top's own chain 5 with a pair of ``CKINVDCx20`` cells, and the check
followed only BUF, INV and HB cells. The final layout's chains and the
shift simulation passed. The check now follows clock inverters too.

A Makefile fault was seen as well: the outer make exported the flat checks'
output folder, so the compact slice's flat reports overwrote the base
slice's in ``build/checks/flat``. Their inputs were the right ones. The
folder is now cleared between outlines.

Fix
---

The coupling margin became 30 ps on the fragment inputs and the ingress
bus, with the port's valid, ready and clock-gate enable added to its pins,
and the top's hold margin 15 ps (``runs/ports22-1.rst``, trials
``ports22-2`` and ``ports22-3``). The closing run on that flow is
``clean-11``.
