Metal-only ECO stage on the rebuilt 1.3 top
===========================================

The first runs of the metal-only ECO (``make metal``) were made in the
working tree on a rebuild of the 1.3 top whose digest equals the committed
one (``metal-1``). The stage compares its start with the digest, applies the
hand-written delta ``eco/clear_mode.toml`` to the 1.3 DEF, routes the new
wiring in stages and splices it back. The figures here are the stage's own,
on the flow's extraction. Sign-off's are in ``runs/clean-6.rst``.

Start against the digest
------------------------

On the rebuilt start the comparison passes. On a copy of the start DEF with
one mask-cone gate moved by one site it stops, before anything is written::

    DIFF placements: 152217 components in the digest, 152217 now. Cells moved, changed or added: 1 (_16699_ OR2x2_ASAP7_75t_SL PLACED 133596 82080 FN). Cell records of the digest not found: 1. Filler or tap rows differing: 0
    compare eco/rop_slice_1.3.digest.json: 1 differences not allowed, 0 allowed: FAIL
    make: *** [flow/metal.mk:33: build/metal_moved/start.check] Error 1

Routing
-------

The router rebuilds neighbouring wires when it runs on the whole database,
so each stage runs in a scratch DEF of the window around the fix (126 to
147 um by 72 to 101 um): the cells there, the supply nets, and every other
wire as a blockage. A tap's scratch net ends on a pin that stands for a
piece of its old net's M2 or M3 wire, and the old net's metal on that layer
near the piece is left out of the blockages, since it is the same net.

The first tries show what this needs.

* A single stage for all nets routed clean in the window, but the spliced
  layout had a short. The new ``eco_keep_n`` ran over the flop's ``QN``
  wire, which had been left out of the blockages near its anchor. Each tap
  now has a stage of its own, and only the anchor's layer is left out.
* Cutting a removed load at its via left the old wire over the pin, and the
  router could not reach four cone pins. The stage now takes the dead wire
  back to its junction, on M4 at most, and a moved pin keeps its old pin
  access, which goes over to the new net.
* With the clear term made as ``NOR2(!clear_valid, !keep_disabled)``, the
  tap on the inverted net had to reach 16 um to its live wire, and the mask
  paths missed setup by 76.4 ps at SS. The delta now uses ``clear_valid``
  itself, whose OR2x6 driver runs past the cones, with a NAND2 and an INV.
* The AOI22 of the first plan for the flop's mux left four pin-access
  violations at cluster c31. An OAI22 on the inverted value and state gives
  the same function and routes clean.
* The tap on ``clear_valid`` left two end-of-line violations at its first
  anchor and routed clean from the second.

Every stage now ends with no violation. ``detailed_route -check_only`` on
the whole spliced layout counts 25 markers: 16 dead ends on the M4 to M6
stub that the ninth cone's two pins leave on the inverse of ``clear_valid``
(wire above M4 stays), and 9 points of overlap, one where each tap's stub
meets its old wire. Sign-off's routing check passes the same layout (run
``metal-signoff-1``, below).

=================================== ==========
stage                               anchor
=================================== ==========
nine taps, one stage each           first, but ``clear_valid``: second
new nets (twelve)                   one stage
wire added                          M2 to M4
changed masks                       M1, V1, M2, V2, M3, V3, M4
=================================== ==========

Timing
------

=================================== ========== ==========
figure                              start      ECO
=================================== ========== ==========
mask paths, worst setup at SS       +160.6 ps  +74.7 ps
top, worst setup at SS              +97.0 ps   +74.7 ps
new paths, worst hold at FF                    +20.8 ps
worst SRAM input slew at SS         129.7 ps   129.8 ps
=================================== ========== ==========

The worst mask path runs from ``u_resolve.read_pending`` through
``clear_valid``'s OR2x6, the new NAND2, INV and BUFx4f, the cone
``_16719_`` and six repair buffers to ``wmask_in[48]`` of bank 2.

Sign-off on this layout
-----------------------

``signoff run signoff/rop_slice.metal.toml -j 8`` on this build
(``metal-signoff-1``, before the state_index run took the mutant tests)
passed lock, placement, frozen (19 items), equiv, rtl, bench, gatesim with
``masked_clear``, coverage, mutants (27 of 30, the 1.3 survivors), routing,
LVS and drop.
