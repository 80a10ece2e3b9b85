Maroua-ROP integration notes
============================

The render-output slice is delivered as one hard macro, ``rop_slice``, in
ASAP7. Inside it the blend partition ``rop_blend`` is one GDS cell placed
four times, with 12 SRAM macros in the spine and 3 more in each partition.
The outline is a 1.5:1 rectangle with the long side east-west, 280.26 x
186.84 um (``slice-final-4``). The partition is 113.616 x 86.4 um. Timing
figures that rest on the SRAMs' typical-only views are estimates.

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

The macro's power pins are its M9 straps, with M8 straps every 12.5 um below
them.
Signals use M1 to M7. We assume the chip's bumps as 16 um pads on a 50 um
pitch for each rail, with the two rails offset by 25 um, landing on those
straps. The static drop inside the macro is held to 2.5% of the supply (2.0%
in the top and 0.5% in a partition). The SRAMs alone draw 39.6 mW (19.2 mW in
the spine). On the workload each partition draws 22.95 mW, its SRAMs
included, at its own sign-off. The top's own cells come to about 13.5 mW by
the timer's default activity, an estimate, since sign-off's power run cannot
start at the top. The slice then draws about 125 mW at 0.7 V, and the top's
grid drops 1.73% on VDD and 1.32% on VSS with it (``make check-ir``).

Views
-----

The Makefile builds the hand-off views from a clean checkout
(``make LEVEL=rop_slice finish views``, after the partition's own). Cell names are unique across the partition, the top and the SRAM
abstracts, and pin labels are kept for LVS.

======== ====================================================== ==============
view     content                                                status
======== ====================================================== ==============
GDS      the slice with the partition and SRAM cells merged      built
LEF      abstract with pins, obstructions on M1 to M7, power
         pins on M9                                             built
Liberty  timing model at SS, TT and FF                          built
netlist  Verilog of the top, with the partition as a module     built
SPEF     parasitics of the top and of the partition, per corner  built
SDC      ``func`` and ``shift`` constraints of the slice         built
======== ====================================================== ==============

Clock latency
-------------

The table of extracted clock latency per partition instance and per SRAM,
against the specification's budget (600 ps of insertion, 100 ps of skew
between any partition flop and any top flop or SRAM), is generated from the
routed layouts in ``doc/clock_latency.rst`` by ``make check-clocks``. On
``slice-signoff-4`` the insertion delay is at most 477.3 ps at SS and
274.1 ps at FF, and the worst pair across the levels is 82.2 ps at SS and
50.7 ps at FF. The tile and queue SRAMs are clocked about 30 ps ahead of
the top's flops on purpose, for the tile paths.
