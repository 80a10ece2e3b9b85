Maroua-ROP integration notes
============================

The render-output slice is delivered as one hard macro, ``rop_slice``, in
ASAP7. Inside it the blend partition ``rop_blend`` is one GDS cell placed
four times, with 12 SRAM macros in the spine and 3 more in each partition.
The outline is a 1.5:1 rectangle with the long side east-west, estimated at
248 x 165 um until the first placement of the top. Nothing below has been
built yet, and every size and latency here is an estimate from *Maroua-ROP
specification*.

Pins
----

All signal pins sit on the west and east edges.

==================================================== ========= =============== ======
pins                                                 direction edge            budget
==================================================== ========= =============== ======
``clk``, ``rst_n``                                   in        west, middle
``scan_en``, ``scan_in[21:0]``                       in        west, middle
``scan_out[21:0]``                                   out       west, middle
``frag_valid``, ``frag_data[287:0]``                 in        west, middle    560 ps
``frag_ready``                                       out       west, middle    560 ps
``kill_valid``, ``kill_tag[5:0]``                    in        west, south end 810 ps
``kill_mask[15:0]``                                  in        west, south end 810 ps
``retire_credit``, ``retire_restart``                out       west, south end 810 ps
``rsv_valid``, ``rsv_last``, ``rsv_data[255:0]``     out       east, middle    500 ps
``rsv_restart``                                      out       east, middle    500 ps
``rsv_ready``                                        in        east, middle    500 ps
==================================================== ========= =============== ======

Budgets are input or output delays counted from the mean clock arrival at
the slice's port registers, with a minimum of 0. Every output comes straight
from a register. Every input is captured in a port register before any logic
uses it, except ``rsv_ready``, which also steers the output skid buffer.
The protocols behind the pins are in *Maroua-ROP interface*.

Clock, reset and scan
---------------------

``clk`` runs at 800 MHz in function and 100 MHz in scan shift. The slice
builds its own tree from the ``clk`` pin and aims to place every flop and
SRAM clock pin about 350 ps after it, at most 600 ps, with 100 ps of skew at
most. The chip should treat the macro's clock pin as a sink with that
insertion delay.

``rst_n`` is active low and synchronous to ``clk``. After it rises the slice
clears its tile and then pulses ``retire_restart`` and ``rsv_restart`` for
one cycle. The depth unit and the resolve consumer must honour the restart as
*Maroua-ROP interface*, section Reset, describes.

``scan_en`` selects shift at both levels and is also the test enable of
every clock gate. There are 22 chains of at most 1,100 flops each (chains 0
to 5 in the top, four for each partition). They are stitched after
placement, and ASAP7's scan flops can leave a chain inverted. The chain
lengths and polarities are handed over with the netlist.

Power
-----

The macro's power pins are its M9 straps, with wide M8 straps below them.
Signals use M1 to M7. We assume the chip's bumps as 16 um pads on a 50 um
pitch for each rail, with the two rails offset by 25 um, landing on those
straps. The static drop inside the macro is held to 2.5% of the supply (2.0%
in the top and 0.5% in a partition). The SRAMs alone draw 39.6 mW (19.2 mW in
the spine), and the logic power follows from the workload run once the
layout exists.

Views
-----

The Makefile builds the hand-off views from a clean checkout. None of them
exists yet. Cell names are unique across the partition, the top and the SRAM
abstracts, and pin labels are kept for LVS.

======== ====================================================== ==============
view     content                                                status
======== ====================================================== ==============
GDS      the slice with the partition and SRAM cells merged      not built yet
LEF      abstract with pins, obstructions on M1 to M7, power
         pins on M9                                             not built yet
Liberty  timing model at SS and FF                              not built yet
netlist  Verilog of the top, with the partition as a module     not built yet
SPEF     parasitics of the top and of the partition, per corner  not built yet
SDC      ``func`` and ``shift`` constraints of the slice         not built yet
======== ====================================================== ==============

Clock latency
-------------

This table is filled from the routed and extracted layout at both corners.
The budget is 350 ps, within 600 ps, and every sink within 100 ps of the
others.

=========================== ========== ========== ==========
sinks                       budget     SS         FF
=========================== ========== ========== ==========
top flops                   350 ps     not routed not routed
``u_blend_sw`` flops        350 ps     not routed not routed
``u_blend_nw`` flops        350 ps     not routed not routed
``u_blend_ne`` flops        350 ps     not routed not routed
``u_blend_se`` flops        350 ps     not routed not routed
tile bank SRAMs (8)         350 ps     not routed not routed
color queue SRAMs (4)       350 ps     not routed not routed
partition SRAMs (3 each)    350 ps     not routed not routed
=========================== ========== ========== ==========

The tile bank SRAMs are planned no later than the partitions' flops, so
their figure may be below 350 ps.
