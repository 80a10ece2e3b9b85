Maroua-ROP integration notes
============================

The render-output slice is delivered as one hard macro, ``rop_slice``, in
ASAP7 at 900 MHz (release 2.0). The outline is 280.26 x 186.84 um, long side east-west.
Inside it the blend partition ``rop_blend`` (113.616 x 86.4 um) is one GDS
cell placed four times, as ``u_blend_sw`` (R0), ``u_blend_nw`` (MX),
``u_blend_ne`` (R180) and ``u_blend_se`` (MY). They sit two on each side of
a vertical spine that holds the top's own logic and 12 SRAMs (eight 128x64
tile banks and four 64x64 color queue macros). Each partition holds three
more SRAMs. Shaded quads enter on the west edge, and finished tiles leave on
the east edge. The protocols behind the pins are given in *Maroua-ROP
interface* and the design in *Maroua-ROP specification*.

Release 2.0 of the slice is signed off at 1.111 ns. In its closing run
``clean-8``, a build from a clean checkout of commit 095de30, sign-off
passed the partition on 28 checks and the top on 29, and every own check
passed. The release runs passed on the same layouts (``blend-release-8``,
``slice-release-8``). Every figure below names the run that made it.
Figures named ``clean-3`` to ``clean-6`` or an earlier hand-off were
measured on earlier layouts and are kept where this release did not
measure them again. Release 1.4 stays the signed-off 800 MHz part.

====================== ========= ========= ==========
slack (``clean-8``)    partition top       flat slice
====================== ========= ========= ==========
setup at SS            +6.6 ps   +14.4 ps  +28.9 ps
hold at FF             +7.5 ps   +8.3 ps   +7.4 ps
====================== ========= ========= ==========

The partition and top columns come from sign-off, and the flat column from
``make check-flat``, which times both levels as one netlist.

The compact part (release 2.1)
------------------------------

Release 2.1 is a second part built from the same RTL, for a chip whose
slice row is shorter: ``rop_slice`` in an outline of 262.44 x 174.96 um, at
the same 900 MHz grade, with the same function, ports, pin order, pin sides
and layers. Its partition is 104.544 x 79.92 um and stands four times in the
same 2x2 arrangement around the same 45.468 um spine. It is built with
``make ... OUTLINE=compact`` into ``build/rop_slice_compact`` and handed off
with ``make handoff OUTLINE=compact`` into ``build/handoff_compact``.

The compact part is not a drop-in for 2.0. Its abstract is its own, and
``make handoff-check OUTLINE=compact`` compares it with its own record
(``handoff/rop_slice_compact_2.1.lef.json``, from ``handoff21-1``). Every
group keeps its edge, layer and pitch. The groups that 2.0 centres on the
west and east edges are centred on the compact part's edges, so they sit
about 5.9 um lower, and the kill and retire pins keep their heights from the
south edge:

============================================ ==== ========== ================== =====
pins (``handoff21-1``)                       dir  edge       y (um)             layer
============================================ ==== ========== ================== =====
``clk``                                      in   west       87.47              M4
``rst_n``                                    in   west       73.26              M4
``scan_en``                                  in   west       73.55              M4
``scan_out[21:0]``                           out  west       73.88 to 80.03     M4
``scan_in[21:0]``                            in   west       80.32 to 86.46     M4
``frag_valid``, ``frag_data[287:0]``         in   west       37.50 to 137.48    M4
``frag_ready``                               out  west       72.68              M4
``kill_valid``, ``kill_tag[5:0]``            in   west       2.99 to 7.98       M4
``kill_mask[15:0]``                          in   west       8.84 to 21.32      M4
``retire_credit``, ``retire_restart``        out  west       22.19 and 23.00    M4
``rsv_valid``, ``rsv_last``, ``rsv_restart`` out  east       37.46 to 38.61     M6
``rsv_data[255:0]``                          out  east       39.06 to 137.49    M6
``rsv_ready``                                in   east       38.22              M6
============================================ ==== ========== ================== =====

The port budgets in ps are those of 2.0 (see Pins). The hand-off SDC's
numbers, the timing models and the latency table are measured on the
compact layouts and must not be taken from 2.0. In ``handoff21-1`` the
reference registers are ``u_dispatch.g_partition[3].pixel_data[15]`` at SS
(late 531.2 ps, early 465.1 ps) and ``u_ingress.port_data[75]`` at FF (late
294.5 ps, early 259.7 ps). With these numbers ``kill_tag`` reads +5.6 ps at
SS in flat timing and +7.8 ps on the model, and every port of the model is
within 5 ps of flat timing. The mean clock arrival is 494 ps at SS and
278 ps at FF, about 56 ps later than 2.0's, and the worst insertion delay
is 554.3 ps against the 600 ps limit (``doc/clock_latency_compact.rst``).

The bumps keep the 16 um pads and the 50 um pitch of each rail, in four rows
centred on the die's height (y = 12.48 to 162.48 um), with five VSS columns
at x = 13.556 + 50.08k um and five VDD columns 25.04 um east of them. The
slice draws 119.51 mW and a partition 13.96 mW on the workload at TT, and
the worst static drop is 1.25% at the top and 0.112% in a partition
(``slice-compact-1``, ``blend-compact-1``). The scan chains are those of
2.0 in count and length (22 chains, 673 to 1,094 flops).

Changes in release 2.0
----------------------

Release 2.0 is the 900 MHz grade of the slice and a drop-in for the 800 MHz
part of release 1.4. The function is that of 1.4: ``CLEAR_MODE`` at index 4
(*Maroua-ROP interface*, Masked clear) is now in the source, so a driver
sees no difference. For the chip team:

* The grade. ``clk`` has a period of 1.111 ns (900 MHz) in functional mode.
  Scan shift stays at 10 ns, and the uncertainty at 40 ps for setup and
  8 ps for hold.
* The budgets. The fragment (560 ps), kill and retire (810 ps) and resolve
  (500 ps) budgets are unchanged in ps. ``rst_n``, ``scan_in`` and
  ``scan_out`` keep half a cycle, which is now 555.5 ps in place of 625 ps.
  Shift-mode budgets stay at 5,000 ps.
* The abstract. The outline, every pin, the pin order, the pin layers and
  shapes, the power pins and the obstructions are those of release 1.4.
  ``make handoff-check`` compares the hand-off's LEF statement by statement
  with the record of 1.4's abstract and passed (``handoff-9``). The
  partition's outline, the 2x2 arrangement, the spine and the macro
  placement are those of 1.4.
* Every other view is new. 2.0 is a new base-layer build, so every mask,
  the GDS, both netlists, the SPEF, the timing models, the hand-off SDC and
  the latency table change, and the chip's LVS and timing must read them
  again. The timing models are written from the 2.0 layouts, and the
  hand-off SDC's numbers count from new reference registers (see Pins).
* The latency table. The slice's mean clock arrival is 438 ps at SS and
  255 ps at FF (``handoff-9``), against 430 and 248 ps in ``handoff-6``.
  The chip's tree should take the new figures as the pin's insertion delay
  (see Clock).
* The spare cells of the top are all free again: the thirteen that the 1.4
  fix used hold no function in 2.0.
* Power. The slice draws 119.68 mW on the workload at TT and a partition
  14.00 mW, against 105.67 and 12.29 mW in 1.4, within the 130 and 15 mW
  limits (``clean-8``). The worst static drop in the top's grid is 1.08% on
  VDD.
* Scan. The top's chains hold 670 to 675 flops, in place of 674. A full load
  still takes 1,095 shift cycles.

* Hold trim. The finish stage takes one hold buffer back from 15 of the 23
  kill inputs on the extracted layout, keeping 25 ps of hold at FF. With
  the hand-off's views the kill inputs meet their 810 ps budget with
  10.2 ps to spare at SS (see Pins).

The setup margins are thin: +6.6 ps in the partition and +14.4 ps at the
top, both on port paths (see What the figures rest on).

Changes in release 1.4
----------------------

Release 1.4 is a metal-only fix on the 1.3 build. A state register
``CLEAR_MODE`` at index 4 lets a clear honour the channel write disable
(*Maroua-ROP interface*, Masked clear). A driver that never writes index 4
sees release 1.3. The fix is made from spare cells of the top: every cell,
its place and its master, the partitions, the pins, the clock tree and
every layer below M1 and from V4 up are those of release 1.3, and only M1
to M4 with V1 to V3 change. For the chip team that means:

* The GDS and the top's netlist are new. The abstract (LEF) and the pins
  are those of release 1.3. The hand-off ships the 1.3 build's abstract
  after checking that the ECO layout's own abstract holds the same
  statements.
* Seven masks change: M1, V1, M2, V2, M3, V3 and M4, from a per-layer
  comparison of the new GDS with the digest of the 1.3 build
  (``build/handoff/changed_masks.txt``). The base layers and V4 to M9 are
  equal to 1.3's.
* The timing models, SPEF and SDC are new views of the ECO layout, with the
  same ports, budgets and edges. The chip's LVS and timing must read the
  new GDS, netlist and models.
* Thirteen spare cells of the top are now in use, listed under
  ``build/handoff/spares/rop_slice.txt``. The other spares are as before.

The fix adds a NAND2, an INV and a BUFx4f to the tile banks' mask paths,
which now set the top's setup slack (+90.2 ps at SS, against +105.2 ps in
1.3). Every other figure of these notes is unchanged, since no cell and no
wire from V4 up moved (``clean-6``, ``runs/clean-6.rst``). The hand-off
``handoff-7`` reads back within 4.2 ps of flat timing at every port.

Changes in release 1.3
----------------------

Release 1.3 is a new base-layer build of the slice. The pins, their
positions and layers, the budgets, the protocols and every edge at the
ports are those of release 1.2, and the write disable ``CTRL[18:15]`` works
as it did. The function now comes from the RTL, so the layout is new at
both levels, the partition's included, and every view of the hand-off
is new.

Every SRAM input of the slice is held to 227 ps of transition at SS, where
the SRAM views' tables end. The constraints of both modes set
``set_max_transition 227`` on the whole design, and the hand-off SDC
carries the line. A chip-level timer therefore applies it to the nets
that it times into the slice's pins as well. The worst SRAM input of the
slice is 134.9 ps at SS, a register-file data pin, against 299.2 ps at a
tile-bank data pin in release 1.2 (``clean-5``, ``runs/clean-5.rst``).

Both levels carry spare cells for metal-only fixes, in clusters of twelve
on a 15 um grid: two INVx2, two BUFx4f, two NAND2x1, two NOR2x1, an
AOI22x1, an OAI22x1, an SDFHx1 and the TIELOx1 that ties their inputs low.
Each cell is named ``spare_cNN_ROLE``. Every partition copy holds 43
clusters and the top (spine, channel and west strip) 62, 2,808 spare cells in the
slice. ``build/handoff/spares/`` lists each cluster's lower-left corner by
level. The spare flops are scan flops on the nearest leaf of the ungated
tree and in the chain of their band, so the chains are longer by the spare
flops (see Scan). A fix that uses a spare changes only metal and vias, and
the chip's own LVS and timing must see the changed views again.

Changes in release 1.2
----------------------

Release 1.2 added a per-channel write disable to the blend state:
``CTRL[18:15]`` (R, G, B, A), reset to 0 (*Maroua-ROP interface*, section
Channel write disable). A software driver that never sets those bits sees
release 1.1. The change was made as a functional ECO on the routed top of
1.1, and for the chip team nothing at the boundary moves: the outline, the
pins and their positions, the power pins, the budgets and the protocols are
those of 1.1. The partition is the same layout, GDS cell and set of models.

Inside the top, 129 cells were added in free rows, and no cell of 1.1 moved
or was removed. Six new registers hold the top's copy of the CTRL fields.
They sit on existing leaves of the clock tree and are stitched into top
chain 4, which grows from 663 to 669 flops (the full load is still 1,084
shift cycles, set by the partitions' chains). The hand-off scan table lists
them. The 512 tie cells that held the tile banks' mask pins high in 1.1
stay in place with no load. The slice's power on the workload is
104.7 mW (104.6 mW in 1.1), and the hand-off's numbers and clock table are
measured again on the ECO's layout (``clean-4``, ``handoff-4``).

Changes in release 1.1
----------------------

Release 1.1 clocks each of the 44 SRAM clock pins through its own clock
gate, enabled by the enable of that SRAM port, with ``scan_en`` as the test
enable. A macro pin now sees an edge only in a cycle in which its port reads
or writes. Nothing changes at the ports. The pins and their positions, the
budgets, the protocols, the scan chains and the power pins are those of
release 1.0, and only the numbers of the hand-off SDC move with the clock
tree (see below).

The power is lower. On the testbench's workload at TT the slice draws
104.6 mW in place of 172.5 mW, and a partition 12.09 mW in place of
22.99 mW. The worst static drop in the top's grid falls to 0.93% on VDD and
0.88% on VSS, from 1.74% and 1.54% (``clean-3`` against ``clean-2``).

Inside the slice, ``scan_en`` is now buffered as a tree of its own, and the
top repairs hold to 10 ps, with 20 ps on its input ports, in place of 20 ps
everywhere. That is why the top's hold at FF reads +6.7 ps where it read
+14.8 ps in ``clean-2``.

Pins
----

All signal pins are on the west and east edges: 362 on M4 along the west
edge and 260 on M6 along the east edge (``build/handoff/lef/rop_slice.lef``
of ``handoff-3``, with the positions of ``handoff-2``, unchanged to
``handoff-9``). The y column gives the span of the pin centres.

============================================ ==== ========== ================== ===== ===========
pins                                         dir  edge       y (um)             layer budget
============================================ ==== ========== ================== ===== ===========
``clk``                                      in   west       93.42              M4
``rst_n``                                    in   west       79.21              M4    555.5 ps
``scan_en``                                  in   west       79.50              M4
``scan_out[21:0]``                           out  west       79.79 to 85.98     M4    555.5 ps
``scan_in[21:0]``                            in   west       86.27 to 92.41     M4    555.5 ps
``frag_valid``, ``frag_data[287:0]``         in   west       43.40 to 143.44    M4    560 ps
``frag_ready``                               out  west       78.64              M4    560 ps
``kill_valid``, ``kill_tag[5:0]``            in   west       2.99 to 7.98       M4    810 ps
``kill_mask[15:0]``                          in   west       8.84 to 21.32      M4    810 ps
``retire_credit``, ``retire_restart``        out  west       22.19 and 23.00    M4    810 ps
``rsv_valid``, ``rsv_last``, ``rsv_restart`` out  east       43.41 to 44.56     M6    500 ps
``rsv_data[255:0]``                          out  east       44.94 to 143.44    M6    500 ps
``rsv_ready``                                in   east       44.18              M6    500 ps
============================================ ==== ========== ================== ===== ===========

The budget is the largest input or output delay outside the slice in
functional mode, and the smallest is 0 on every port. A ready signal shares
its interface's budget. ``rst_n``, ``scan_in`` and ``scan_out`` get half a
cycle, 555.5 ps at 1.111 ns. In shift mode every port gets half of the 10 ns period each way
(5,000 ps). Every output is driven straight from a register. Every input is
captured in a port register before any logic uses it, except ``rsv_ready``,
which also steers the output skid buffer, and ``frag_valid`` and
``frag_data[287:286]``, which clear ``frag_ready`` at the edge that accepts
an in-band packet.

Budgets count from the mean clock arrival at the slice's registers, so the
slice's clock tree does not come out of them. An input budget of 560 ps
means that the data must be at the pin 560 ps after the clock reaches the
slice's registers. The slice's own constraints
(``constraints/rop_slice.func.sdc`` and ``rop_slice.shift.sdc``) take that
arrival at the register whose clock arrives nearest the mean. A chip-level
timer needs the budgets as delays from the ``clk`` pin, so the hand-off SDC
writes each one as a number, with that register's arrival added:

================ =========================== ===========================================
delay            number in the hand-off SDC  ``handoff-9``
================ =========================== ===========================================
input ``-max``   budget + late arrival, SS   ``frag_data``: 560 + 482.2 = 1042.2 ps
input ``-min``   0 + early arrival, FF       238.3 ps
output ``-max``  budget - early arrival, SS  ``retire_credit``: 810 - 421.3 = 388.7 ps
output ``-min``  0 - late arrival, FF        -270.7 ps
================ =========================== ===========================================

The reference registers and their arrivals are in the header of each
hand-off SDC. In ``handoff-9`` they are
``u_kill_table.g_entry[5].entry_mask[9]`` at SS (late 482.2 ps, early
421.3 ps) and ``u_kill_table.g_entry[27].entry_mask[3]`` at FF (late
270.7 ps, early 238.3 ps), chosen on the flow's extraction of the routed
top as the registers whose clock arrives nearest the mean. Sign-off chose
``u_dispatch.g_partition[0].pixel_data[22]`` at SS on its own extraction.
The two differ by a few ps: with the hand-off's numbers ``kill_tag`` reads
+10.2 ps at SS in flat timing and +10.6 ps on the model, where sign-off
reads +14.4 ps (``clean-8``). In ``handoff-8``, from the layouts before the
hold trim, the same reading was -1.3 ps. The
numbers are exact for setup at SS and for
hold at FF. At the other corner the arrival differs by about 160 to 190 ps,
so setup at FF and hold at SS come out that far off with these numbers, and
those two checks belong to the Liberty model. Outputs also come out tighter
than against the reference register, because a number cannot carry the
clock reconvergence credit that the timer gives there: up to 32.9 ps at SS
and 25.9 ps at FF in ``handoff-9``, both on ``scan_out[5]`` (27.7 and
18.9 ps in ``handoff-6``). The credit depends on how much clock
path an output's register shares with the reference register, which is why
``scan_out`` lost up to 46.0 ps in 1.1 and 22.6 ps in 1.0
(``runs/handoff-4.rst``). Inputs come out equal.

Clock
-----

``clk`` has a period of 1.111 ns (900 MHz) in functional mode and 10 ns
(100 MHz) in scan shift, with 40 ps of setup and 8 ps of hold uncertainty,
5% on-chip variation and 10% on the SRAMs. The slice builds its own tree
from the ``clk`` pin, a buffered trunk to the spine's centre and an H-tree
from there to the partitions and the spine's leaf clusters. The kill and
retire port registers stand in the west strip beside their pins and are
clocked from a branch near the clock pin, ahead of the mean at SS.
Every SRAM clock pin is driven by its own clock gate through a buffer
placed beside the pin. The chip's tree should treat the pin as a sink with
the mean arrival below as its insertion delay, so that the slice's
registers line up with the chip's own.

====== ============ ================= ================ ===============
corner mean arrival partition leaves  SRAM clock pins  worst skew
====== ============ ================= ================ ===============
SS     438 ps       408 to 452 ps     410 to 475 ps    66 ps
FF     255 ps       241 to 267 ps     230 to 280 ps    50 ps
====== ============ ================= ================ ===============

These are the arrivals after the ``clk`` pin in the latency table of the
hand-off, ``build/handoff/clock_latency.tsv``, measured in ``handoff-9`` on
exactly the handed-off netlists and parasitics. The SRAM column gives the
late arrival at each of the 44 SRAM clock pins. Every row meets the
specification's budget of 600 ps of insertion delay and 100 ps of skew
between any partition flop and any top flop or SRAM. The skew column is the
worst such pair. *Clock latency at hand-off* holds the same table as
measured in ``clean-8`` on sign-off's export of the layout.

Over every flop and SRAM, including the top's flops, the latest arrival was
492.5 ps at SS and 283.2 ps at FF, and the worst skew between a partition
flop and a top flop or SRAM 64.8 ps and 49.3 ps (``make check-clocks`` in
``clean-8``). The worst pair is one of the top's latest flops against the
earliest partition flops. The tile banks are clocked ahead of the
partitions' flops, so that the tile writes from the partitions keep the
SRAMs' hold time. In the same run, on the middle of the early and late
arrival, they were at 386.1 to 414.5 ps against the partitions' mean of
431.8 ps at SS, and at 217.6 to 235.4 ps against 254.3 ps at FF.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``, and one cycle low is
enough. With ``rst_n`` first sampled low at edge *L*, the slice's registers
take their reset values at edge *L* + 2, and ``frag_ready``, ``rsv_valid``
and ``retire_credit`` are already 0 at that edge, so no transfer takes place
there. From *L* + 2 until the restart the slice holds these three outputs
low and drops every kill. After reset it
clears the tile (128 cycles) and then raises ``retire_restart`` and
``rsv_restart`` together for one cycle, which ends at edge *R*. Both senders
must stop old traffic by edge *R* + 4, and the first quad or kill can be
accepted at edge *R* + 5. The depth unit takes back all 64 credits and
restarts its tags at 0, and the resolve consumer discards an unfinished
tile. The microcode SRAM is not cleared, so the program must be loaded again
before the first quad. The full sequence is in *Maroua-ROP interface*,
section Reset.

Scan
----

Every flop is a scan flop, in 22 chains that all start and end at the
middle of the west edge. Shift runs at 100 MHz with ``scan_en`` high.
``scan_en`` is also the test enable of every clock gate, the 44 SRAM clock
gates included, so all gated clocks run during shift. Each scan flop stores
the inverse of its scan input, so a chain of odd length delivers the inverse
of what was shifted in.

======== ============== ======================================= ===== =============
chains   flops in       ports                                   flops polarity
======== ============== ======================================= ===== =============
0 to 4   top            ``scan_in[4:0]``, ``scan_out[4:0]``     675   inverting
5        top            ``scan_in[5]``, ``scan_out[5]``         670   non-inverting
6 to 8   ``u_blend_sw`` ``scan_in[8:6]``, ``scan_out[8:6]``     1,095 inverting
9        ``u_blend_sw`` ``scan_in[9]``, ``scan_out[9]``         1,093 inverting
10 to 12 ``u_blend_nw`` ``scan_in[12:10]``, ``scan_out[12:10]`` 1,095 inverting
13       ``u_blend_nw`` ``scan_in[13]``, ``scan_out[13]``       1,093 inverting
14 to 16 ``u_blend_ne`` ``scan_in[16:14]``, ``scan_out[16:14]`` 1,095 inverting
17       ``u_blend_ne`` ``scan_in[17]``, ``scan_out[17]``       1,093 inverting
18 to 20 ``u_blend_se`` ``scan_in[20:18]``, ``scan_out[20:18]`` 1,095 inverting
21       ``u_blend_se`` ``scan_in[21]``, ``scan_out[21]``       1,093 inverting
======== ============== ======================================= ===== =============

The chains hold the spare flops too, 62 at the top and 43 in each
partition. The hand-off lists every chain with its ports, length and
polarity in ``build/handoff/scan_chains.tsv`` (``handoff-9``). A full load
takes 1,095 shift cycles, 10.95 us. Every chain was shifted through on the
routed netlists (``make check-scan`` in ``clean-8``). Both modes hold ``scan_en``
constant, so no view times ``scan_en`` itself.

Power
-----

The slice has one supply, VDD and VSS. Both levels have M1 and M2 rails
under the cell rows. A partition adds M5 straps (0.12 um at a 2.16 um
pitch) with a ring in its core margin, and those M5 straps are its power
pins, which leaves M6 and M7 free over it for the top's signals. The top has
M5 straps over its own rows and SRAMs every 4.32 um, and every 2.16 um over
the spine. Its M6 and M7 straps run every 5.4 um across the whole slice,
and M7 every 2.7 um over the spine. The M6 straps join the partitions' M5
pins. Above them the top has M8 straps 2.0 um wide every 6.25 um, and 2 um
M9 straps under the bump columns and over the spine. M8 and M9 carry no
signal.

The M9 straps are the macro's power pins. Each runs the full height, from
y = 1.071 to 185.769 um. The grid and the straps are those of release 1.0
(LEF of ``handoff-3``).

==== ========================================================= ==========================
rail M9 strap centres under the bump columns, x (um)           further straps, x (um)
==== ========================================================= ==========================
VDD  38.596, 88.676, 138.756, 188.836, 238.916                 129.796, 145.796, 153.796
VSS  13.556, 63.636, 113.716, 163.796, 213.876, 263.956        125.796, 133.796, 149.796,
                                                               157.796
==== ========================================================= ==========================

Bump map
~~~~~~~~

Sign-off assumes the chip's bumps as below, and the chip must build them
this way for the drop figures to hold. Every bump is a 16 x 16 um pad on M9.
The pads stand in four rows, 50 um apart and centred on the 186.84 um
height. The VSS columns are 50.08 um apart, and each VDD column is 25.04 um
east of a VSS column. There is no VDD column east of the last VSS column,
because a pad at x = 288.996 um would overhang the die. That gives 24 VSS
and 20 VDD pads.

==== ========================================================= ========================== ====
rail pad centres, x (um)                                       pad centres, y (um)        pads
==== ========================================================= ========================== ====
VSS  13.556, 63.636, 113.716, 163.796, 213.876, 263.956        18.42, 68.42, 118.42,      24
                                                               168.42
VDD  38.596, 88.676, 138.756, 188.836, 238.916                 18.42, 68.42, 118.42,      20
                                                               168.42
==== ========================================================= ========================== ====

Each pad lands on the M9 straps of its rail that run under it. These are
the strap at the pad's centre, and in the spine also the VDD strap at
145.796 under the pads at 138.756 and the VSS strap at 157.796 under the
pads at 163.796. Sign-off feeds each of those straps along the pad's full
16 um, at one 2 um point every 2 um (eight points for each strap and pad).
``flow/bump_sources.py`` generates the points from the layout's M9 straps.
The other straps of the spine lie under no pad and take their current
through M8.

Power and drop
~~~~~~~~~~~~~~

The static drop is limited to 2.5% of the supply in all, split as 0.5%
inside a partition and 2.0% in the top's grid, because the drops of the two
levels add. Sign-off measures power on the testbench's workload run and the
drop at that power.

=========================================== ====== ==================================================
figure                                      limit  ``clean-8``
=========================================== ====== ==================================================
slice power on the workload (TT)            130 mW 119.68 mW
each partition, SRAMs included              15 mW  14.00 mW
the top's 12 SRAMs, as sign-off counts them        54.5 mW
the top's cells                                    9.2 mW
static drop in the top's grid, VDD          2.0%   1.08% (7.54 mV) at ``u_blend_se``
static drop in the top's grid, VSS          2.0%   1.00% (6.99 mV) at ``u_color_queue.u_queue_1.u_macro``
static drop in a partition, VDD             0.5%   0.14% (1.00 mV)
static drop in a partition, VSS             0.5%   0.10% (0.73 mV)
=========================================== ====== ==================================================

The slice's 119.68 mW counts each of the four partitions with the 14.00 mW
of the partition's own sign-off run. Of the spine SRAMs' 54.5 mW, 32.6 mW
is the power of their Liberty views at the workload's activity, 21.6 mW
their locked macro power at 900 MHz and 0.3 mW their clock gates and pin
buffers. The figures by group come from ``make check-power-groups`` on the
sign-off reports of ``clean-8``. The grid, the straps and the bump map are
those of release 1.4.

Views
-----

``make handoff`` builds the folder ``build/handoff/`` from the routed levels,
and ``make handoff-check`` reads it back as a chip team would. The
``MANIFEST`` gives the checksum and source of every file, the commit, and
whether a sign-off run covers exactly these files. The folder of
``handoff-9`` was built from the layouts of ``clean-8`` in the same clone,
after that run and without remaking any stage, at commit 095de30 with that
run's record and the digest written into the checkout. Every view comes
from the 2.0 build. Its ``MANIFEST`` finds the sign-off reports of
``clean-8`` for ``rop_blend`` and ``rop_slice`` (SIGNOFF PASS) and states
that they cover these files. Release 1.4's folder (``handoff-7``) held the
1.3 build's abstract and a list of the masks that its fix changed; 2.0 has
no such list, since every mask is new. Cell names
are unique across the partition, the top and the SRAM abstracts.

.. list-table::
   :header-rows: 1
   :widths: 12 24 34 30

   * - view
     - file in ``build/handoff/``
     - content
     - how it is built
   * - GDS
     - ``gds/rop_slice.gds``
     - one top cell ``rop_slice``, with ``rop_blend`` placed four times and
       the SRAMs as the kit's abstracts, pin labels kept for LVS
     - the top's final GDS, merged at the end of its flow
   * - LEF
     - ``lef/rop_slice.lef``
     - outline, signal pins, VDD and VSS pins on M9, M1 to M8 obstructed
       over the whole outline
     - the flow's abstract, with its obstructions rewritten by
       ``flow/handoff_lef.py``
   * - Liberty
     - ``lib/rop_slice_ss.lib``, ``_tt``, ``_ff``, and
       ``lib/rop_slice_shift_ss.lib``, ``_tt``, ``_ff``
     - timing model at 0.63 V 100 C, 0.70 V 25 C and 0.77 V 0 C, in
       functional mode and in scan shift
     - each written by the timer in a session with that corner alone and
       without the port drivers, so that no arc holds a driving cell's
       delay
   * - netlist
     - ``netlist/rop_slice.v``, ``rop_blend.v``
     - final netlists of the top and the partition
     - copied from the final build of each level
   * - SPEF
     - ``spef/rop_slice.spef``, ``rop_blend.spef``
     - parasitics of the top and of the partition
     - the final extraction of each level. The kit has one RC set, so each
       SPEF is one extraction that serves every corner. The partition's is
       read once for each instance (``read_spef -path``)
   * - SDC
     - ``sdc/rop_slice.func.sdc``, ``shift.sdc``
     - the slice's constraints of each mode, with the budgets as numbers
     - each mode read on the routed top at SS and at FF
       (``flow/handoff_sdc.tcl``), the ``-max`` numbers taken from SS and the
       ``-min`` from FF, then timed again and held against the source
       constraints (``flow/handoff_sdc.py``)
   * - partition models
     - ``models/``
     - the partition's LEF and Liberty as the top was built with them
     - copied
   * - clock latency
     - ``clock_latency.tsv``, ``clock_latency.rst``
     - arrival at each partition's clock pin and leaves and at every SRAM
       clock pin, at SS and FF, against the budget
     - ``make check-clocks`` on exactly the handed-off netlists and SPEF.
       The hand-off and its read-back fail if any row is over budget
   * - scan chains
     - ``scan_chains.tsv``
     - the 22 chains with ports, lengths and polarity
     - ``flow/handoff_scan.py`` from the final netlists and stitch lists
   * - spare cells
     - ``spares/rop_slice.txt``, ``rop_blend.txt``
     - each spare cluster's name and lower-left corner, by level
     - copied from the floorplan stage of each level

Read-back
~~~~~~~~~

In ``handoff-9`` the check timed the SS and FF Liberty models as a black
box against both levels flat (the two netlists and SPEF files), in both
modes at SS and at FF, with the hand-off SDC and the model of that mode,
and passed with no fault. The largest difference at any port was 2.1 ps
(setup of ``scan_out`` at SS), against a tolerance of 5 ps (4.2 ps in
``handoff-6``). The GDS has one top cell with the LEF's outline, and all
624 pin labels lie on their LEF pin shapes. The check compares the model
with flat timing and does not judge the slack's sign. The closest port is
``kill_tag``, +10.6 ps on the model and +10.2 ps flat at SS in functional
mode (see Pins).

Release 2.0 is a drop-in for release 1.4, so the check also compares
``lef/rop_slice.lef`` statement by statement with the record of 1.4's
abstract (``handoff/rop_slice_1.4.lef.json``), pin order, layers and shapes
included, and fails on any difference or on a statement it cannot read.
The obstructions are compared as the hand-off rewrites them, M1 to M8 over
the whole outline, so the raw abstract's own obstructions are not compared.

The first hand-off of release 1.3, ``handoff-5``, held functional models
only, and its read-back failed at ``scan_in[0]`` in shift mode by 7.4 ps.
Top chain 0 now starts at a spare flop beside its port, so that flop's
setup at its scan input sets the port's slack, and that setup depends on
``scan_en``. Use the shift models (``lib/rop_slice_shift_*.lib``) for
timing in scan shift.

Keep the SDC's derates on the model's instance. The model's setup and hold
arcs already hold the slice's 5% on-chip variation, but its clock-to-output
arcs are nominal and take the 5% cell derate like any cell, so with a
derate of 1.0 every output comes out optimistic (measured in the first
read-back, ``runs/handoff-1.rst``). The SDC's SRAM derates name the kit's
SRAM libraries, and a timer that has not read them warns and passes them
by.

The read-back did not cover the TT models or the partition's own models
against flat timing, setup at FF or hold at SS with the hand-off SDC, or
the slice's internal paths, which no port model holds (those are timed flat
by ``make check-flat``). Neither LEF has antenna values. The read-back ran
no DRC or LVS of its own, and the views were read in no timer other than
the router's.

What the figures rest on
------------------------

The kit's SRAMs have a typical-only timing view, which serves every corner
with a 10% derate. Every timing figure on a path through an SRAM is
therefore an estimate, and the tile paths between the spine's banks and the
partitions are the most exposed.

Neither the flow nor sign-off times coupling delay, and the router's
crosstalk repair is off (*Maroua-ROP design review*, row D9). ``make
check-coupling`` bounds it on the flat slice with every coupling
capacitance left out for hold at FF, and fails under 0: in ``clean-8`` it
read +3.8 ps in both modes, against +7.4 ps nominal. The top's hold repair
keeps 20 ps of margin on the paths into and out of the ingress registers
and on the color queues' write data for this. The same bound with every
coupling capacitance counted twice for setup at SS reads -22.6 ps, on a
partition's tile write into a tile bank (+179.7 ps nominal), then -15.7 and
-12.5 ps on the resolve outputs ``rsv_data[243]`` and ``rsv_data[46]``;
that is an analysis, not a limit. The bound leaves out coupling between a partition's wires and the
top's wires over it, and has no timing windows. The 40 ps setup
uncertainty is the only allowance for coupling in every setup figure
here.

Sign-off counts each SRAM's power as what its Liberty view gives at the
workload's activity plus the locked macro power from the requirements
scaled to 900 MHz (2.025 mW for a 128x64, 1.35 mW for a 64x64 and
1.6875 mW for the 256x64). Both
parts are in the power and drop figures, which are therefore estimates too.
The gain of release 1.1 rests on the Liberty views charging almost all of
an SRAM's internal power to its clock pins.

DRC runs on a random sample of windows of the die (36 of the partition's
108 windows and 111 of the top's 551 in each draw). On the layouts of
release 2.0 six draws have run at each level, seed 0 in ``clean-8`` and
seeds 1 to 5 after it (``blend-drc-13`` to ``-17``, ``slice-drc-13`` to
``-17``), and none found a violation. Draws may overlap, so parts of each
die are still unchecked. In ``clean-8``, 21,596 markers in the partition
lie in 10 rules that stock blocks break too, and 179,729 at the top in 13
such rules. These are not judged.

The final netlists were proved equal to the synthesized ones at both levels
(``clean-8``), with ``scan_en`` at 0. The check of the final netlist against
the RTL is a proof at the top. In the partition, 22 of its 13,499 compare
points, all in the FMA's partial products, rest on random runs of 20,000
cycles and not on a proof (``clean-8``). Every spare cell sits in the final netlists, and both
checks passed with them.

The testbench reaches 100% of lines and branches at both levels. It catches
all 30 of the partition's drawn mutants and all 20 control mutants, and at
the top 27 of 30 and 20 of 20 (``clean-8``). The three survivors at the top
are those of release 1.0. They are reached by legal traffic, and none can
be seen at a port (``runs/signoff-bench-3.rst``). The analyses below were
made on the RTL of release 1.0 and were not repeated on 1.1.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - mutant
     - why no port sees it
   * - extra queue reads (``head_ptr != next_ptr`` stuck at 1 in the read
       enable)
     - an empty queue bypasses the head quad, so the stale read data reaches
       only dispatch registers whose ``disp_valid`` is 0. Every valid
       dispatch word and every output matched in all twelve bench runs
       (``trace-queue-3``). This rests on simulation alone.
   * - FMA sticky bit 3 stuck at 0
     - the sticky bit changes only if bit 3 is the only one of bits 24:0
       set, and no input gives that. A bounded check of two lanes finds no
       input that tells them apart (``formal-survivors-3``).
   * - microcode write data bit 51 stuck at 0
     - a legal microcode word has bit 51 at 0 (*Maroua-ROP interface*,
       section Instruction word), and the SRAM's read bit 51 drives
       nothing.

A fourth mutant, ``retired_tag[4]`` inverted while held, was proved
equivalent in ``clean-2`` and again in ``clean-3``. When that proof does not
finish in time it counts as a survivor, so the top's score can move by one
between runs. The tag is read only together with the credit, and a proof by
induction holds the retire unit's credit and the tag as the kill table reads
it equal to the mutant's (``formal-survivors-3``).
