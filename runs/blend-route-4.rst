Router knots at the register file pins
======================================

The first routed partition (``blend-route-1``, on the placement of
``blend-place-1``) came out of the router with no violations. The next netlist
left three, all on one net at a pin of register file copy B::

    violation type: Lef58SpacingEndOfLine  net:net1910 inst:u_regfile.u_copy_b.u_macro  (35.700, 67.448) M4
    violation type: Metal Spacing          net:net1910 inst:u_regfile.u_copy_b.u_macro  (35.700, 67.488) M4
    violation type: Short                  net:VDD net:net1910                          (35.716, 67.488) M4

Cause
-----

A fakeregfile has its signal pins as 0.024 um squares on M4 at its edge, and
its own M4 supply straps run across it every 0.384 um, starting 0.048 um in
from that edge. Every eighth pin therefore lies level with a strap end, 0.024
um away, where M4 asks for 0.04 um between line ends. The macro's M4
obstruction stops 0.1 um short of the edge and it has none on M5. The router
used M5 over the macro and dropped onto the pin from inside, and the via's M4
landing reached the strap. The wire of ``net1910`` shows it::

    NEW M4 ( 35772 54060 ) RECT ( -56 -12 -11 12 )
    NEW M4 ( 35772 54060 ) VIA45

Fix
---

The RTL changed between some of these runs, so the netlists differ a little,
but each knot was of the same kind:

============== ==================================================== ==========
run            change                                               violations
============== ==================================================== ==========
blend-route-2  none                                                 3
blend-route-3  M4 closed in the strip between the pins and the OBS  19
blend-route-3b M4 open again, knotted nets rerouted up to 5 times   3
blend-route-4  M5 closed over a 1 um strip along each pin edge      0
============== ==================================================== ==========

Closing M4 in the strip made things worse, because the router still needs
that metal to land on the pins. Rerouting the nets of a knot, alone or with
their neighbours on the same pins (seven nets, five rounds), did not open it
either.
Closing M5 over the pin edge makes the router reach every pin along M4 from
outside. ``flow/route.tcl`` now places those M5 obstructions before global
routing and removes them after detailed routing, and it keeps the rerouting of
knotted nets as a last step. The rerun of the full partition on the committed
RTL (``blend-final-2``) routed with no violations, and so did the top (``slice-route-1``), whose
tile banks and queue SRAMs are the same kind of macro.

The lost M5 tracks (about 20 over 33.6 um for each register file) cost no
overflow: global routing still ends with none, and its tightest spot is 105%
at (39.9, 41.0) um, beside copy A.
