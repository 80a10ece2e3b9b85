Maroua-ROP specification
========================

Maroua-ROP is the blend engine of one render-output slice of a mobile GPU.
Shaded quads arrive from the west and wait in a color queue until their late
coverage kill has arrived and no older quad is still writing the same pixels.
They are then issued in tag order to four blend partitions. Each partition is
a small VLIW processor that runs the blend program one pixel per instruction
per cycle, takes the destination pixel from the tile buffer and writes the
result back. At the end of a tile the resolve engine streams the 32x32 tile
out to the east and clears it. The slice is delivered to the chip as one hard
macro in ASAP7 at 900 MHz.

Everything that can be seen at the ports is specified in *Maroua-ROP
interface*: the port tables, packet formats, instruction set, FP16 arithmetic
(section Arithmetic), the slot rule and the reset sequence. This document is
the plan that the block is built to. Figures marked as estimates are replaced
as the flow measures them.

Levels
------

The slice has two levels. The partition is hardened once and placed four
times.

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 44

   * - Level
     - Module
     - Instances
     - Contents
   * - top
     - ``rop_slice``
     - one
     - ingress, kill table, color queue, dispatcher, retire, tile buffer,
       crossbar, resolve, and 12 SRAMs (about 14,000 cells of its own,
       estimate)
   * - partition
     - ``rop_blend``
     - ``u_blend_sw``, ``u_blend_nw``, ``u_blend_ne``, ``u_blend_se``,
       index *p* = 0 to 3 in that order
     - port registers, 16 threads, microcode, register file, execute units,
       blend state, write-back, and 3 SRAMs (about 24,000 cells, estimate)

The number of FP16 FMA lanes in a partition is the parameter ``LANES``. It is
4, set as the default in ``rop_blend`` and never overridden. The requirements
accept 2 to 4 lanes. We build 4, because 2 lanes halve the peak rate.

Units
~~~~~

========= ===================== ==============================================================
level     unit                  job
========= ===================== ==============================================================
top       ``rop_ingress``       fragment port register, packet decode, drain for in-band packets
top       ``rop_kill_table``    kill port register, one 16-bit coverage mask a tag with quad and kill flags
top       ``rop_color_queue``   four 64x64 SRAMs (pixel *j* of every quad in SRAM *j*), positions in flops, bypass
top       ``rop_dispatch``      head pointer, 16-entry in-flight position table, partition credits, slots
top       ``rop_retire``        done bits for each tag, in-order ``retire_credit``
top       ``rop_tile_buffer``   eight 128x64 SRAMs as four bank pairs, with their address and data registers
top       ``rop_xbar``          the rotating 4x4 crossbar in both directions, slot counters
top       ``rop_resolve``       resolve cursor, clear writes, two-entry output skid buffer, ``rsv_*`` registers
partition ``blend_port``        port registers
partition ``blend_thread``      16 threads with their source and destination colors, scheduler, scoreboard
partition ``blend_ucode``       256x64 microcode SRAM, fetch, in-band writes
partition ``blend_regfile``     two 128x64 copies of the thread registers, one for each read port
partition ``blend_fma``         ``LANES`` FP16 fused multiply-add lanes
partition ``blend_minmax``      min and max
partition ``blend_rcp``         reciprocal seed
partition ``blend_pack``        unorm8, unorm10 and FP16 pack and unpack, logic ops
partition ``blend_state``       blend state registers
partition ``blend_writeback``   result routing and the write-slot buffer
========= ===================== ==============================================================

Every SRAM and clock gate is instantiated through a wrapper
(``rop_sram_2p_64x64``, ``rop_sram_2p_128x64``, ``rop_sram_1p_256x64``,
``rop_clock_gate``).

================ ====================== ================= =====
use              kit macro              level             count
================ ====================== ================= =====
color queue      ``fakeregfile_64x64``  top                   4
tile buffer      ``fakeregfile_128x64`` top                   8
thread registers ``fakeregfile_128x64`` partition, 2 each     8
microcode        ``fakeram_256x64``     partition, 1 each     4
================ ====================== ================= =====

The 24 macros have typical Liberty only. Timing derates them by 10% in place
of 5%, and figures that rest on them are estimates.

Clocks, corners and modes
-------------------------

================= ============================================================
item              value
================= ============================================================
clock             ``clk``, one port, 1.111 ns (900 MHz, release 2.0; 1.25 ns up to 1.4), both clocks of every two-port SRAM
setup             SS, 0.63 V, 100 C
hold              SS and FF
variation         5% early and late on cells and nets, 10% on the SRAM macros
uncertainty       40 ps setup, 8 ps hold
reset             ``rst_n``, active low, synchronous to ``clk``
mode ``func``     ``scan_en`` = 0, 1.111 ns
mode ``shift``    ``scan_en`` = 1, scan shift at 100 MHz (10 ns)
================= ============================================================

Reset is synchronous throughout because ASAP7 has no scan flop with an
asynchronous reset. The slice has one clock domain and no synchronizer or
crossing.

The top's port budgets count from the mean clock arrival at the registers, so
the clock tree's latency does not come out of them. A ready signal shares its
interface's budget.

================================================ ========= =========== ============ ===============
ports                                            direction input delay output delay side
================================================ ========= =========== ============ ===============
``frag_valid``, ``frag_data``, ``frag_ready``    in, out   560 ps      560 ps       west, middle
``kill_valid``, ``kill_tag``, ``kill_mask``      in        810 ps                   west, south end
``retire_credit``, ``retire_restart``            out                   810 ps       west, south end
``rsv_valid``, ``rsv_last``, ``rsv_data``,       out, in   500 ps      500 ps       east, middle
``rsv_restart``, ``rsv_ready``
``clk``, ``rst_n``, ``scan_en``, ``scan_*``      in, out                            west, middle
================================================ ========= =========== ============ ===============

Minimum delays are 0 on every port. The requirements give no drivers or loads.
Both levels take a BUFx4 (drive 4) on every input and 10 fF on every output,
which stands for about 50 um of wire to a BUFx4 on the other side.

Quad flow
---------

A quad is accepted at the fragment port and its color is written into the
queue slot named by its tag. The kill table keeps one coverage mask for each
tag, and the quad becomes ready to issue when both the quad and its kill have
arrived. The dispatcher compares the head quad's position with all quads in
flight and holds it while any matches. An issued quad goes whole to one
partition, one pixel a cycle, and the four partitions together take one quad a
cycle.

The crossbar is time-slotted and has no arbitration and no bank conflicts. At
bank edge *n* (edges counted from reset), partition *p* owns bank pair (*p* +
*n*) mod 4 for both reading and writing. Pixel *j* of a quad always lives in
bank pair *j*. A partition therefore receives its quad's pixels in the order
in which it owns their pairs. The dispatcher reads each pixel's destination in
the same slot in which it sends the source color. The destination read is
therefore done by the top, and the partition does not ask for one.

For example, partition 1 given a quad whose first read is at bank edge 6 owns
pair 3 there, so it receives pixels 3, 0, 1 and 2 at edges 6 to 9. A
one-instruction program writes them back at edges 14 to 17, where partition 1
owns pairs 3, 0, 1 and 2 again.

The slot rule follows from this. A pixel's bank write edge is a multiple of
four edges after its bank read edge, and exactly eight for a one-instruction
program, which then does not wait for its slot. Longer programs hold their
results in the write-slot buffer until the slot comes round. The RTL asserts
both.

On the two tile paths the SRAM is the top-side register. Read data goes from
the macro through the pair select and the 4:1 slot mux straight to the
partition's ``tile_rd_data`` port register. The partition's tile-write
register drives the macros' write pins through the other direction of the
crossbar. Both are one-cycle paths across the boundary and are timed flat.
Every other partition port is registered on both sides.

The first instruction of a pixel takes its operands from the port registers
and issues in the cycle after the destination arrives, with its microcode
word fetched ahead from the program start address. Each thread keeps its
source and destination colors in its own flops (16 threads of 128 bits).

Latency
~~~~~~~

The table follows one quad of a one-instruction program without contention.
Pixel *i* of the quad runs *i* edges behind pixel 0.

====== ========================================================================
edge   event
====== ========================================================================
0      quad captured in the fragment port register, its kill already in the
       kill table or arriving at this edge
1      issue, with pixel 0 in the dispatch register and its bank read address
       registered. The queue is written in parallel. Into an empty queue the
       quad is bypassed, and its later pixels wait in a staging register
2      bank read of pixel 0, its source color in the partition's port register
3      destination of pixel 0 in the partition's ``tile_rd_data`` register
4      first instruction issues, operand select and unpack
5 to 7 FMA, three stages
8      pack and logic op
9      pixel 0 in the partition's ``tile_wr_*`` register
10     bank write of pixel 0, eight edges after its read
11     partition sets ``done_valid``, with pixel 3 in the pack stage
12     top's done register. The quad leaves the in-flight table and the
       partition's credit returns
13     bank write of pixel 3, and ``retire_credit`` set for the quad at the
       retire head
====== ========================================================================

The latency is 13 edges against the limit of 14, with one edge to spare.
Because ``retire_credit`` never rises before the quad's last tile write, the
testbench can measure the latency at the ports. A longer program raises
``done_valid`` as pixel 3 enters its ``tile_wr_*`` register, one edge ahead
of its last write, and ``retire_credit`` rises one edge after that write.
*Maroua-ROP interface*, section Programs of more than one instruction, gives
the edges for any program without contention. A quad whose coverage is all
killed is not issued, but it still retires in tag order.

Register file
~~~~~~~~~~~~~

The register file has one write port in each copy, and both copies take every
write because each copy serves one read port. An N-instruction pixel makes N-1
register writes in its N issue cycles, since the last result goes to the tile.
A partition runs 1/N pixels a cycle at the peak rate, so its write port is
busy (N-1)/N of the cycles (half of them at N = 2 and two thirds at N = 3).
Source and destination do not pass through the register file.

Throughput
----------

The peak rate is one quad a cycle for a one-instruction program, with each
partition taking a quad every fourth cycle. An N-instruction program runs at
4/N pixels a cycle, because each partition issues one instruction a cycle and
takes a new quad only when four of its threads are free.

Each partition has four quad credits at the dispatcher. A credit is taken at
issue (edge 1) and comes back with the done register (edge 12), and the next
issue can use it at edge 13. That is three quads in flight for a
one-instruction stream, so one credit is spare.

Quads at the same position are serialized. The younger quad is held until the
older quad's done register is set and issues 12 edges after it. A run of quads
at one position therefore goes at one quad every 12 cycles, and since issue is
in order, the quads behind it wait too. This is why the 14-cycle latency limit
matters.

The testbench holds the rates to these bounds:

============================== ================================= ==============
run                            figure                            bound
============================== ================================= ==============
``+test=workload``             ``quad_rate_pct``                 98 or more
``+test=workload``             ``quad_latency_cycles``           14 or less
``+test=latency``              latency of an isolated quad       exactly 13
``+test=rate_n2``              pixels a cycle, N = 2             1.90 or more
``+test=rate_n3``              pixels a cycle, N = 3             1.267 or more
``+test=programs``             pixels a cycle, dependent chain   0.38 or more
                               of N = 10
============================== ================================= ==============

The bounds at N = 2, 3 and 10 are 95% of 4/N. They are our own, since the
requirements give the rate only as 4/N. In the chain of ten, every
instruction reads the result of the one before, so each thread waits on the
scoreboard between instructions and the rate shows how well the threads are
interleaved.

In-band packets
~~~~~~~~~~~~~~~

Microcode words, state words and tile commands arrive on the fragment port.
Each one waits in the port register until all earlier quads have retired and
any running resolve or clear has made its last write, and is then applied. The
dispatcher sends no quad in the four cycles after a microcode or state word.
These drains cost the stream some cycles. The figures below are derived from
the latency table for a stream of one-instruction quads and have not been
measured yet.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - packet
     - what it waits for
     - cycles without issue
   * - microcode or state word
     - the last earlier quad's credit, 13 edges after it was accepted, then
       four quiet cycles
     - about 17 for the first word, about five more for each further word,
       because ``frag_ready`` is low for three cycles after each word is
       applied
   * - tile command 0 (resolve)
     - the drain, 256 beats, and the clear of row 255 one edge after its read
     - about 13 + 256 + 2 = 271
   * - tile command 1 (clear)
     - the drain, then 128 cycles of clear writes
     - about 13 + 128 + 2 = 143
   * - tile command 2 or 3
     - the drain, then it is dropped
     - about 13

The hand-off between the ingress and the dispatcher may add a cycle to each
line, and that is for the RTL to settle. A resolve that ``rsv_ready`` holds
back is longer by each cycle that a beat waits. A longer program writes its
pixels later than the eight edges after the read of a one-instruction
program, always by a multiple of four, and its drain grows with it.

The port stays closed until the resolve or clear has made its last write,
so the quads of the next tile wait at the source. For example, a tile that
is drawn four times over takes 1,024 issue cycles, and its resolve adds
about 271, which leaves the stream about 79% of the peak rate.

Reset and restart
-----------------

The top registers ``rst_n`` twice (``rst_q1``, then ``rst_q2``, which resets
the top's logic). ``rst_q1`` already clears ``frag_ready``, ``rsv_valid`` and
``retire_credit``, one edge ahead of the logic behind them, so no transfer
takes place at the edge that resets that logic. Each partition's ``rst_n`` port is driven from ``rst_q1`` and
registered once at the port, and that register resets the partition's logic.
Both levels thus leave reset at the same edge.

A reset of any length loses all quads, kills and packets in flight. The slice
then clears the tile and signals the restart to the depth unit and the
resolve consumer. Blend state and clear color reset to zero. The microcode
SRAM is not cleared, and the source must load the program again before it
sends a quad.

================== ========================== =========================================
step               cycles                     ports
================== ========================== =========================================
``rst_n`` low      one or more, from edge *L* ``frag_ready``, ``rsv_valid`` and
                                              ``retire_credit`` 0 from edge *L* + 2,
                                              kills dropped
reset registers    2, logic reset at *L* + 2  as above
tile clear to zero 128                        as above, two rows of each pair a cycle
restart            1, ending at edge *R*      ``retire_restart`` and ``rsv_restart`` high
quiet window       edges *R* + 1 to *R* + 4   ``frag_ready`` low, kills dropped
first transfer     edge *R* + 5               first quad or kill accepted
================== ========================== =========================================

*Maroua-ROP interface*, section Reset, gives the edges of *R* and of the
first transfer, counted from the first edge at which ``rst_n`` is sampled
high. The senders see the restart at edge *R* and have
four cycles to stop the traffic that is already in their pipelines. The
slice ignores everything up to *R* + 4, so no old quad or kill can land in the
new tag sequence. A reset while ``rst_n`` is already low, or during the clear,
starts the sequence again.

With one clock and one reset, a reset of the slice alone means a reset
while the depth unit and the resolve consumer keep running. The restart
handshake covers that case. The depth unit takes all 64 credits back and
restarts its tags at 0, and the resolve consumer drops the unfinished tile.

Floorplan
---------

The die is a 1.5:1 rectangle, long side east-west. A vertical spine in the
middle runs the full height and holds the tile banks, the crossbar, the color
queue and the dispatcher. The four partitions sit two on each side, separated
by a plain channel of 12 um at mid-height on each side. The fragment bus
enters mid-west and crosses the west channel to the dispatcher in the middle
of the spine. The resolve bus leaves through the east channel. A strip of top
rows along the west edge holds the port buffers of the kill and retire ports
at its south end. Top signals run over the partitions on M6 and M7, which the
partition leaves free.

We chose a vertical spine because of the tile banks. A 128x64 macro is 8.36
um wide and 33.6 um tall and must stand upright, since its pins are on M4. A
horizontal spine would need at least 38 um of the die's height across its
full width and would leave the top near 42% utilization. In a vertical spine
the macros stack along its length, and the top comes to about 54%.

============== =========== ========== ===================
instance       orientation position   spine-facing edge
============== =========== ========== ===================
``u_blend_sw`` R0          south-west east
``u_blend_nw`` MX          north-west east
``u_blend_ne`` R180        north-east west
``u_blend_se`` MY          south-east west
============== =========== ========== ===================

The partition carries all its signal pins on its spine-facing edge (east at
R0), with the clock pin at the middle of that edge. Its 244 signal pins take
about 23 um of the 76 um edge at two M4 tracks a pin. Because one outline
serves all four placements, its height is a multiple of 2.16 um (the 0.27 um
row and the 0.048 um M4 pitch) and its width a multiple of 0.432 um (the 0.054
um site and the 0.048 um M5 pitch). The mirrored copies then keep their pins
and rows on the top's grid.

In the spine the tile banks fill the two outer columns, four macros each,
with their pins facing inward. The queue macros stand in the centre column
beside the middle band, where the dispatcher, ingress and resolve logic sit.
Inside the partition the microcode SRAM and the two register-file copies are
placed with their pins toward the logic.

The partition routes M1 to M5 and the top M1 to M7. M8 and M9 carry power
only. In the GDS the partition is one cell referenced four times, and the
cell names of partition, top and SRAM abstracts are unique. Pin labels are
kept for LVS.

Area and outline
~~~~~~~~~~~~~~~~

These are the plan's first estimates. They are replaced by the first
synthesis of each level. Utilization is standard cells and macros over the
core, and for the top over its own area, which is the core less the four
partition outlines.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - figure
     - estimate
     - derivation
   * - partition cells
     - 2,900 um2
     - 24,000 cells at 0.12 um2 each, with scan
   * - partition macros
     - 1,264 um2
     - 702 um2 (256x64) and 2 x 281 um2 (128x64)
   * - partition outline
     - 101 x 76 um
     - (2,900 + 1,264) / 0.54, about 7,700 um2
   * - top cells
     - 2,300 um2
     - about 4,000 scan flops at 0.36 um2 and 10,000 other cells at 0.085 um2
   * - top macros
     - 3,184 um2
     - 8 x 281 um2 (128x64) and 4 x 234 um2 (64x64)
   * - top area
     - 10,200 um2
     - (2,300 + 3,184) / 0.54
   * - channels, strip and edge
     - about 2,950 um2
     - two channels of 12 x 101 um, a west strip of 2 x 165 um, and about
       1 um along the north or south edge
   * - spine
     - 44 x 165 um
     - the rest of the top area, about 7,250 um2 over the full height
   * - die
     - 248 x 165 um
     - 2 + 101 + 44 + 101 um wide and 76 + 12 + 76 + 1 um tall, 1.50:1. As a
       check, 40,920 um2 less four outlines of 101 x 76 um leaves 10,216 um2
       for the top

The floorplan check holds both levels to 54% within 3 points. With all top
cells in the spine, the spine's free area (7,260 - 3,184 um2) is 56% full
before halos, the clock tree and repair buffers. The first synthesis decides
the spine width, and the die follows from it at 1.5:1.

The first synthesis and placement of each level replaced the estimates as
follows. Synthesized areas include the SRAMs. Each figure names the run in
``runs/runs.csv`` that made it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - estimate
     - measured
     - run
   * - partition cells
     - 24,000
     - 24,506
     - blend-synth-4
   * - partition cell area
     - 2,900 um2
     - 3,345 um2 (4,609 with SRAMs)
     - blend-synth-4
   * - partition flops
     - 4,400 at most
     - 4,335
     - blend-synth-4
   * - partition outline
     - 101 x 76 um
     - 113.616 x 86.4 um
     - blend-final-4
   * - top cells of its own
     - 14,000
     - 14,090
     - slice-synth-2
   * - top cell area
     - 2,300 um2
     - 2,169 um2 (5,353 with SRAMs)
     - slice-synth-2
   * - top flops
     - 4,000
     - 3,976
     - slice-synth-2
   * - spine width
     - 44 um
     - 45.5 um, channels 11.88 um
     - slice-final-3
   * - die
     - 248 x 165 um
     - 280.26 x 186.84 um
     - slice-final-3

The partition came out 12% larger than its outline estimate, because its
placed cells need 3,979 um2 and the SRAM halos take rows. The die grew with
it at 1.5:1. The first synthesis of the partition had 4,657 flops, more than
its four chains can hold, and registers that carried constants or duplicated
pipeline state were removed to reach 4,335 (four chains of 1,083 and 1,084).

Cell count
~~~~~~~~~~

The size is bounded by the estimate that LANES = 4 was chosen against:
24,000 cells a partition and 14,000 for the top's own logic, so about
110,000 over the slice, with 24 SRAMs (three in each partition and twelve in
the spine). Sign-off holds each level's synthesized count under a ceiling of
twice its estimate (48,000 and 28,000), because synthesis settings alone
move the count by about half. That ceiling is no target, and no logic is
added or removed to reach a size.

========================== =========== =========== ===========
cells                      partition   top         slice
========================== =========== =========== ===========
estimate                   24,000      14,000      110,000
synthesized                24,503      14,074      112,086
placed and routed          27,962      21,581      133,429
========================== =========== =========== ===========

All counts come from ``clean-2``. Placed counts leave out taps, boundary
cells and fill. We count each level's cells at every stage by the step that added
them (``make LEVEL=... cell-origins``). The partition grows from 24,503
cells (3,370 um2) to 27,962 (4,001 um2). Scan flops add 316 um2 at the
floorplan without adding cells. After that come 1,460 repair buffers, most
from timing-driven global placement, 1,212 hold buffers, 353 clock buffers,
243 port buffers, 129 fan-out buffers and 127 ties, while repair rebuilds
527 synthesized cells as 459. The top grows from 14,074 cells (2,234 um2) to
21,581 (3,149 um2). Its additions are 2,698 hold buffers, 1,964 buffers
from setup repair and 849 from slew repair, 767 ties on the SRAMs' write
masks, 620 port buffers, 380 clock buffers and 288 fan-out buffers. The
hold buffers follow from the top's 20 ps hold margin (see *Clock*), and
take 6.7% of its cell area. Up to ``clean-1`` the router also buffered the
top's nets against crosstalk, which sign-off does not judge, and padded
hold past its margin after global routing, which took the top to 29,337
cells (``runs/slice-cells-1.rst``).

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition's SDC takes its port budgets from this table. Like the top's,
they count from the mean clock arrival at the registers. The estimates of the
top's side are for SS with the 5% derate, and assume up to 100 um of buffered
wire for the registered ports and up to 200 um from the farthest bank for the
tile paths, at about 1.1 ps/um with a BUFx4 every 50 um.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 50

   * - ports
     - dir
     - max
     - min
     - top's side
   * - ``disp_*``, ``slot``
     - in
     - 300 ps
     - 0 ps
     - top register's clock to output (70 to 100 ps) and 120 ps of wire
   * - ``rst_n``
     - in
     - 360 ps
     - 0 ps
     - the spine's reset synchronizer, fanned out to all four partitions
   * - ``done_*``
     - out
     - 300 ps
     - -20 ps
     - 120 ps of wire and the top register's setup
   * - ``tile_rd_data``
     - in
     - 840 ps
     - 0 ps
     - SRAM access 218 ps with 10% derate (240 ps), pair select and 4:1 slot
       mux (about 95 ps), and the channel crossing (about 220 ps), about 555
       ps in all, and the bank clock pins' lead on the partition's registers
   * - ``tile_wr_*``
     - out
     - 810 ps
     - -60 ps
     - the crossing (about 220 ps), the 4:1 owner mux and the fanout to both
       macros of the pair (about 100 ps), and SRAM setup, 50 ps with 10%
       derate, about 375 ps in all
   * - ``scan_in``, ``scan_out``
     - in, out
     - 1,000 ps (func), half the period (shift)
     - 0 ps
     - the top's own scan port (half the period at the top) and the wire
       through the channels

The partition's side of each path is one port register by the pin, which
needs about 100 ps. Of the 1,210 ps left after uncertainty, the top gets
840 ps for reads and 810 ps for writes. The registered ports are easy on both
sides.

The first flat run of the two routed levels (``make check-budgets`` on the
layouts of slice-signoff-3 and blend-signoff-4) found four budgets that the
top could not keep, although flat timing met on all of their paths. Four
rows of the table were widened to what that run measured, with margin, and
the partition was closed again against them:

- ``tile_rd_data`` from 810 to 840 ps: reads took up to 819.5 ps, because
  the bank clock pins are clocked ahead of the partition's registers.
- ``rst_n`` from 300 to 360 ps: the far partitions saw the reset up to
  326.9 ps after the edge.
- ``scan_in`` and ``scan_out`` in functional mode from half the period to
  1,000 ps: the chains run straight to the top's scan ports, which have half
  the period at the top, and the wire across the die added up to 217 ps in
  that run and 292 ps in a later one. These paths carry no data in
  functional mode, where ``scan_en`` is held low.
- ``done_*`` minimum from 0 to -20 ps: the top's capture registers were
  clocked up to 4.9 ps after the partition's mean at FF.

The -60 ps minimum on ``tile_wr_*`` makes the partition hold its write data
for the SRAM's 50 ps hold time (55 ps with derate) after its clock. We put
that delay inside the partition, where there is room, because hold buffers at
the tile write pins would have to stand in the crowded spine. The design
review works out what those pins cost at the top when their clock comes
late.

Clock
-----

The clock enters mid-west and runs on a buffered trunk along the west channel
to the centre of the spine, about 125 um. There it splits as an H-tree to the
four partition clock pins and the spine's leaf clusters. The partition pins
lie about 65 um from the centre, at the middle of each spine-facing edge. The
SRAM clock pins hang on the register tree, not on a separate macro tree. Each
SRAM gets a BUFx12 of its own beside its clock pins, because one SRAM clock
pin loads as much as a whole leaf of flops.

Each partition has its own tree with a latency L of about 150 to 200 ps. The
top delivers each partition's clock pin L earlier than its own leaves, so
every flop and SRAM clock pin of both levels lands near 350 ps.

============================== ================= ==================
sink                           top tree          total (estimate)
============================== ================= ==================
top flops and top SRAMs        about 350 ps      about 350 ps
partition clock pins           350 ps - L        150 to 200 ps
partition flops and SRAMs      350 ps - L        about 350 ps
============================== ================= ==================

The limits are 600 ps of insertion delay from the ``clk`` port to any flop or
SRAM clock pin, and 100 ps of skew between any partition flop and any top
flop or SRAM. The plan leaves 250 ps under the cap and allows 50 ps either
side of the mean. Both levels use the same buffer family and layers, so the
balance holds at SS and at FF. L is read from the routed partition, and the
top's branch to each partition pin is trimmed to it.

The tile paths are where skew matters most. Each bank talks to all four
partitions, whose leaf latency differs from that of the top's macros. Skew
that helps setup in one direction then costs hold in the other. We keep the
tile SRAMs' clock pins no later than the partitions' mean leaf arrival. That
eases hold at the SRAM write pins and gives the read path more time, at the
cost of a little setup on the short paths from top registers into the SRAMs.

Near the spine's ends no leaf net arrives early enough for a bank, so the
twelve spine SRAMs hang on two taps, one for the six north of the die's
middle and one for the six south of it. A tap takes the latest net of the
ungated tree, from any level, that still lands its SRAMs before a target
30 ps ahead of the flops' mean, and BUFx4 delay steps in front of the tap
bring the group up to that target. A step that would land further past the
target than the group was short of it is taken back. The six SRAMs of a
group then arrive within a few ps of each other. On the final layout the
SRAMs are clocked 14 to 33 ps before the partitions' mean at SS and 11 to
25 ps before it at FF (``clean-2``, ``make check-clocks``, and
``runs/slice-clock-1.rst``). A partition's three SRAMs each hang on the
nearest leaf net that suits them.

Hold repair keeps 10 ps at both levels, and 20 ps on the top's input ports.
Those ports count from the clock arrival of the register nearest the mean,
and their paths lose about 9 ps more than the others between the flow's
estimate on global routes and extraction. Before each hold repair the flow
chooses that register again from the estimated tree, as sign-off does from
the extracted one (``runs/slice-hold-1.rst``).

Register groups with an enable are clocked through ``rop_clock_gate``, whose
test enable is ``scan_en``.

Gated SRAM clocks
~~~~~~~~~~~~~~~~~

From release 1.1 every SRAM clock pin also sits behind its own
``rop_clock_gate`` (see *Power*). A gate can't drive the load of an SRAM
clock pin, so a BUFx12 beside each pin takes it, driven by the pin's gate.
The SRAM's own BUFx12 now drives its gates in place of its pins. Each pin
is therefore later than before by the delay of its gate and pin buffer
(in ``clean-3`` the gate takes 27 to 28 ps at SS, and the gate with its pin
buffer 69 to 73 ps, by ``make report-gates``).

The clock plan stays as it is, but it is now measured at the macro pin
behind its gate: every tile SRAM clock pin no later than the partitions'
mean leaf arrival, at most 600 ps of insertion delay, and at most 100 ps of
skew. The spine's two taps and the partition's SRAM branches are therefore
taken from earlier tree levels, by about that delay. In ``clean-3`` the
spine SRAMs are clocked 23 to 31 ps before the partitions' mean at SS and 16
to 21 ps before it at FF, with an insertion delay of 458.3 ps at SS and
266.8 ps at FF and a skew of 45.0 ps and 30.3 ps (``make check-clocks``).

A gate's enable must arrive before the gate's own clock, which comes ahead
of the macro pin by the delay of the gate and the pin buffer. Every enable
path is therefore shorter than in 1.0 by that delay plus the gate's setup
time. The longest is the tile-bank write enable, which starts at a
partition's ``tile_wr_*`` port register and crosses the channel through the
owner mux. The tile writes had +276.5 ps of slack at SS in ``clean-2``
(``make check-flat``), so they can take the cut, and in ``clean-3`` the
tile-bank write enables have +267.6 ps at SS (``make report-gates``) and
the tile writes +238.5 ps (``make check-flat``). Hold
on the enables improves by the same delay, because the gate's clock, not
the later macro pin, now captures them.

Scan
----

Every flop is a scan flop. There are 22 chains, each of at most 1,100 flops,
and the top brings all of them out mid-west. The RTL ties the scan outputs
low, and the chains are stitched by location after placement. ASAP7's scan
flops have an inverting output only. A chain may therefore invert, and the
shift test allows for it.

=============== ============== ===================================
chains          owner          ports
=============== ============== ===================================
0 to 5          top            ``scan_in[5:0]``, ``scan_out[5:0]``
6 to 9          ``u_blend_sw`` ``scan_in[9:6]``, ``scan_out[9:6]``
10 to 13        ``u_blend_nw`` ``scan_in[13:10]``, ``scan_out[13:10]``
14 to 17        ``u_blend_ne`` ``scan_in[17:14]``, ``scan_out[17:14]``
18 to 21        ``u_blend_se`` ``scan_in[21:18]``, ``scan_out[21:18]``
=============== ============== ===================================

The top's 3,976 flops fill its six chains to 661 to 663 each. A partition's
4,335 flops fill its four chains to 1,083 and 1,084, against 1,100. The
thread colors alone are 2,048 flops and the port registers 234. A full load
at 100 MHz takes 11 us per 1,100 flops. Every chain was shifted through on
the routed netlists (``make check-scan``).

Power
-----

========= ========== ========================================= =================
level     rails      straps                                    power pins
========= ========== ========================================= =================
partition M1 and M2  M5                                        its M5 straps
top       M1 and M2  M5, denser over the spine; M6 and M7      its M9 straps
                     every 5.4 um, M7 denser over the spine;
                     M8 2 um wide every 6.25 um; M9 2 um wide
                     under the bumps and over the spine
========= ========== ========================================= =================

The partition's grid stops at M5 and leaves M6 and M7 free over it for the
top's signals. The top's M6 straps also join the partitions' M5 pins.

The chip's bumps land on M9 as 16 x 16 um pads, 50 um apart for each rail,
with VDD 25.04 um east of VSS. There are four rows and eleven columns:

====== =====================================================================
rail   pad centres (um)
====== =====================================================================
rows   y = 18.42, 68.42, 118.42 and 168.42 for both rails
VSS    x = 13.556, 63.636, 113.716, 163.796, 213.876 and 263.956 (24 pads)
VDD    x = 38.596, 88.676, 138.756, 188.836 and 238.916 (20 pads)
====== =====================================================================

A sixth VDD column would overhang the east edge. Each pad lands on every M9
strap of its rail whose centre lies under it: the regular strap at its
centre, and over the spine also the strap at x = 145.796 under the VDD pads
at 138.756 and the strap at 157.796 under the VSS pads at 163.796.
Sign-off feeds each such strap along the pad's whole length, with one 2 um
point every 2 um (``flow/bump_sources.py`` writes the points from the
routed top).

The SRAM powers are fixed by the requirements and locked as macro power.

================== ========= ===== ========= ==========
macro              power     top   partition total
================== ========= ===== ========= ==========
128x64 two-port    1.8 mW    8     2 each    28.8 mW
64x64 two-port     1.2 mW    4               4.8 mW
256x64 single-port 1.5 mW          1 each    6.0 mW
total                        19.2  5.1 each  39.6 mW
================== ========= ===== ========= ==========

Sign-off adds the locked power to what each SRAM's Liberty gives on the
workload, about 4.3 mW for each of the top's SRAMs, so it counts the spine
at nearly four times the plan's 19.2 mW. Because the drops of the two levels
add, the 2.5% static IR limit is split as 0.5% inside a partition and 2.0%
at the top. At the 0.7 V supply of the power corner that is 3.5 mV and
14 mV. The first top floorplan was checked for drop with the macro power
alone, and the widest M8 and M9 straps run over the spine.

On the workload the slice draws 172.5 mW at the typical corner (``clean-2``):
22.99 mW in each partition, 72.6 mW in the top's SRAMs as sign-off counts
them (53.4 mW from their Liberty and 19.2 mW locked) and 8.0 mW in the top's
cells. VDD and VSS carry the same current, so the rails differ only in their
drop.

The spine's SRAMs take their current from thin M5 straps. While M6 crossed
them only every 10.8 um, up to 5.4 um of 0.12 um M5 lay between M6 and an
SRAM pin, and sign-off's drop reached 3.16% on VDD at queue SRAM 0 and 2.79%
on VSS at queue SRAM 3 even before the partitions' power was counted
(``slice-pwr-1``). M6 now runs every 5.4 um, and M8, which carries no
signal, has 2 um straps every 6.25 um. The worst node then moved to the
partitions, which draw their current from M8 through M7 and M6 to their M5
pins (2.02% on VDD at ``u_blend_se`` in ``clean-2a``), so M7 runs every
5.4 um too. Sign-off's drop on the final layout is 1.74% (12.1 mV) on VDD at
``u_blend_se`` and 1.54% (10.8 mV) on VSS at ``u_blend_sw``, within the
top's 2.0%, and a partition's own drop is 0.29% (``clean-2``, records in
``runs/slice-ir-11.rst``).

SRAM clock power
~~~~~~~~~~~~~~~~

Of the 172.5 mW in ``clean-2``, about 94.6 mW is the 44 SRAM clock pins.
The Liberty views of all three macros charge 1.345 pJ on each rising and
each falling edge of a clock pin, with no condition on the enables, so a pin
costs about 2.15 mW at 800 MHz whether its port acts or not. In release 1.0
every pin toggled every cycle.

Release 1.1 therefore clocks each SRAM pin through its own
``rop_clock_gate``. That makes 44 gates, five in each partition and 24 at
the top:

=============================== ============================ =============
macro pins                      gate enable                  gates
=============================== ============================ =============
register-file copy, read pin    the copy's ``rd_en``         2 a partition
register-file copy, write pin   the copy's ``wr_en``         2 a partition
microcode, single pin           ``en``                       1 a partition
tile bank, read and write pins  ``rd_en``, ``wr_en``         16
color queue, read and write     ``rd_en``, ``wr_en``         8
=============================== ============================ =============

Each enable is the signal that already drives the macro's own enable pin,
and ``scan_en`` is the test enable, as on every other gate. A macro pin then
sees an edge only in a cycle that its port acts on. The locked macro power
(1.8, 1.2 and 1.5 mW) is counted on top as before and does not change.

The table gives the clock-pin power of each SRAM group as the views charge
it in 1.0, and our estimate for 1.1 on the workload, which streams
one-instruction programs at one quad a cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 46 16 20

   * - SRAM group
     - use on the workload
     - clock pins, 1.0
     - expected, 1.1 (estimate)
   * - register-file copies, 8
     - none. The first instruction takes its operands from the port
       registers, and results are written only for N above 1
     - 34.4 mW
     - about 0
   * - microcode, 4
     - none at N = 1, since the first word stays in its register
     - 8.6 mW
     - about 0
   * - tile banks, 8
     - one read and one write a cycle in each pair, shared by its two
       macros on row bit 7
     - 34.4 mW
     - about 17 mW
   * - color queue, 4
     - a write for every quad and a read for every pixel, except pixel 0
       of a quad that finds the queue empty and is bypassed
     - 17.2 mW
     - at most 17 mW, about 15 mW at one quad a cycle
   * - all 44 pins
     -
     - 94.6 mW
     - about 34 mW

So we expect the slice near 112 mW on the workload and a partition near
12 mW. Programs of two or three instructions use the register files and the
microcode macro in most cycles, and save less. The goals on the workload at
TT are locked at 15 mW for a partition and 130 mW for the slice. In
``clean-3`` the slice draws 104.6 mW and a partition 12.09 mW. The split by
SRAM group of ``clean-2`` and ``clean-3`` is in ``runs/power-1.rst``.

Release 1.2 ECO
---------------

Release 1.2 adds the channel write disable, ``CTRL[18:15]`` (*Maroua-ROP
interface*, section Channel write disable), as a functional ECO on the
routed top of release 1.1. The partition keeps ``CTRL[14:0]`` and is not
touched, so its layout and sign-off stand as built. The RTL and scripts of
1.1 stay as they are and ``make`` still rebuilds that layout. The change is
the patch ``eco/write_disable.patch``, which ``make eco`` applies to a copy
of the sources in ``build/eco/src``. The patch and the ECO's sign-off
configuration stand at the release commit 4c50bbc, and release 1.3 moves the
function into the source (see *Release 1.3*).

The change
~~~~~~~~~~

The top keeps its own copy of ``CTRL.format`` and ``CTRL.write_disable`` in
six registers (``rop_write_mask``), loaded by the same state word at the same
apply edge as the partitions' CTRL, and reset to 0. The tile banks get a
wrapper with a mask port (``rop_sram_2p_128x64_mask``) in place of the tied
``wmask_in``. The copy is static at every partition write, because a state
word is applied only after every earlier quad has retired and any resolve
has made its last clear write, and the next quad issues at least five
cycles later. A clear write forces every mask bit high. With the field at 0
after reset, the mask is all ones whatever the format copy holds.

Across the three formats the channel boundaries fall at bits 8, 10, 16, 20,
24, 30, 32 and 48, so the 64 mask bits take only nine distinct values:

========= ========== ========== ==========
bits      FP16       UNORM8     UNORM10
========= ========== ========== ==========
7:0       R          R          R
9:8       R          G          R
15:10     R          G          G
19:16     G          B          G
23:20     G          B          B
29:24     G          A          B
31:30     G          A          A
47:32     B          none       none
63:48     A          none       none
========= ========== ========== ==========

Partition writes and clear writes never share a cycle, so one set of nine
nets serves all eight banks.

Fan-out
~~~~~~~

Each ``wmask_in`` pin is 5 fF in the macro's view, and its transition limit
is the view's 227 ps. The eight banks have 512 mask pins, 2.56 pF before
any wire, and the widest group (bits 47:32, 16 bits in each bank) alone is
640 fF. A BUFx4-class buffer stays under 227 ps at SS up to about 60 fF with
its wire, so a leaf buffer can take about ten pins of one bank. That makes
about 45 leaf buffers and one driver for each group in each bank column,
some 63 cells. The mask pins have the same 50 ps setup and hold in the view
as the data pins and are timed like any path. The copy's paths are static
in use, and only the clear gating switches near a write. It starts at the
resolve's mode and ``read_pending`` registers and has most of the 1.25 ns
period.

Cells and ceiling
~~~~~~~~~~~~~~~~~

``flow/eco_logic.py`` compares the synthesized patched RTL with the 1.1
synthesis. Registers keep their RTL names in both, so the six registers of
the copy are the new ones. The script walks back from their data pins and
from the 512 mask pins to existing registers and copies every combinational
cell on the way, since combinational cells have no stable names to match.
That gives 72 cells: the six registers, 37 cells of decode, load enable and
clear gating, and 29 copies of logic that the 1.1 top already has (the
state-word apply condition, from ``port_valid``, the packet kind, the
retire and next pointers and the resolve's mode). The copies leave every
existing cell as it is, at the price of about 30 cells.

With the fan-out estimate above, the ECO comes to about 135 cells. The
ceiling in the ECO's sign-off goals is 150, which leaves 10% for hold
buffers and repair. The start has 23,341 cells, so the ECO adds about 0.6%.
In ``clean-4`` it added 129: the 72 cells of logic and 57 buffers, with no
hold buffer. The worst mask pin then has 146.4 ps of slew and 82.3 fF of
net load at SS, and +212.5 ps of setup and +40.6 ps of hold.

Placement, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

Every cell of the 1.1 layout is locked. Each new cell starts at the mean
of the pins on its nets and is legalized into free rows, which puts the
copy and its decode beside the ingress port register and the fan-out
buffers beside the bank columns. The spine (the core between the
partitions' columns) was placed at 37.4% of its free area in 1.1 and is
37.7% after the ECO (``clean-4``). The six registers are scan flops, like
every top register. Each takes the nearest leaf of the ungated clock tree
that already clocks top flops, so its clock arrives with theirs, and all six
are stitched into the chain of the nearest flop, right after it, on that
flop's ``scan_en`` leaf. That chain grows from 663 to 669 flops, under the
limit of 1,100. Only the nets whose pins changed are routed again, and the
512 tie cells that held the mask pins high stay in place with nothing to
drive, because the ECO removes no cell.

The ECO had its own sign-off configuration, ``signoff/rop_slice.eco.toml``,
with the locked limits of the top and a frozen table whose start is the
rebuilt 1.1 layout. It keeps the ports, pins, pin order, outline, placement
and clock tree, with the six registers listed as added sinks. Its goals
are no cell moved, no cell removed and at most 150 cells added.

Release 1.3
-----------

Release 1.3 prepares the next base-layer tape-out of the slice. The write
disable of 1.2 moves into the source, every SRAM input pin is held to 227 ps
at SS, and both levels get spare cells for later metal-only fixes. The
ports, the edge of every event at them and the rates are those of 1.2.

Write disable in the source
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen for 1.1 and 1.2, and 1.2 carried its one functional
change as a patch because a functional ECO had to leave the 1.1 layout in
place. A base-layer build has no layout to keep, so the patch becomes the
source: ``rop_write_mask`` (the six-flop copy of ``CTRL.format`` and
``CTRL.write_disable`` and the mask decode), the tile-bank wrapper
``rop_sram_2p_128x64_mask``, the hookup in ``rop_tile_buffer`` and
``rop_slice``, the reference model with the field, ``gen_cases`` and the
bench run ``write_disable``, which takes the place of random seed 4. No
partition file changes. Synthesis now sees the whole function, so the 29
copied cells and the 512 unloaded tie cells of the ECO are gone, and the
mask fan-out is built by the flow's own repair. The ECO stage stays in
``flow/eco.mk`` for the next functional ECO and takes its patch, sign-off
configuration, changed pins and start database as parameters.

SRAM input transition
~~~~~~~~~~~~~~~~~~~~~

Every delay and constraint table of the three SRAM views is indexed from 9
to 227 ps of input transition, on clock and data pins alike. A slower edge
is timed by extrapolation, which the views do not vouch for. The views also
give 227 ps as ``default_max_transition``, but the timer applies a library
default to output pins only, so no tool limited the SRAM inputs, and the
tile-bank data pins of the 1.1 top reached 299.2 ps at SS on sign-off's
parasitics (``clean-4``).

The timer takes a transition limit for a design, a clock or a port, not for
one pin, so both modes of both levels set ``set_max_transition 227`` on the
whole design. Standard-cell nets are then held to 227 ps in place of their
own 320 ps, and repair, sign-off's electrical check and the hand-off SDC
all carry the same limit. The kit's views are read as they are. Repair
aims 10% under the limit at placement, after the tree and on the global
routes, and each of those stages, and the finish stage on extracted wires,
fails if any SRAM pin ends above 227 ps at SS. Placement leaves the 44
clock pins out, because each gets its pin buffer with the tree (review row
D10). On the global routes a net that the end of the incremental session
takes round a macro's pin-edge strip can land over the limit again, so the
routing stage repairs again on the new routes, up to three rounds.

The cost is in buffers at placement, and in delay on the long spine nets
that they split. ``runs/clean-5.rst`` compares both with 1.2.

Spare cells
~~~~~~~~~~~

A metal-only fix needs cells already in the base layers near the logic it
changes. Each level gets clusters of spares on a square grid over its
standard-cell area, fixed before global placement so that placement flows
round them (``flow/spares.tcl``). A cluster has twelve cells in two
adjacent rows:

========= ================== ===== ==========
row       cells              count width (um)
========= ================== ===== ==========
lower     SDFHx1, TIELOx1,   6     2.808
          2 INVx2, 2 BUFx4f
upper     2 NAND2x1, 2       6     2.376
          NOR2x1, AOI22x1,
          OAI22x1
========= ================== ===== ==========

That is 1.40 um2 a cluster, a little more than the 1.17 um2 first
estimated, because the scan flop alone is 1.35 um wide. Every input is
tied to the cluster's own TIELO, every output is open, and no spare sits on
a functional net. The spare flop takes ``clk`` and ``scan_en`` like any
other flop and its ``D`` from the tie. The tree builder hangs it on the
leaf of the ungated tree that clusters the sinks around it, and the chain
stitch puts it in the chain of its band, so a fix that uses it changes
neither the tree nor the chain order.

The pitch follows from the wire a fix may add. At 15 um, every point of a
row is within about 15 um of Manhattan wire of a cluster, and a fix that
goes out to a spare and back adds up to about 30 um, some 5 fF or 15 ps at
SS behind an x1 gate. The partition's worst setup slack is a few tens of
picoseconds, so a wider grid would push fixes near critical paths out of
reach. The grid is centred on the core with enough points that no core
edge is more than half a pitch from one. A point whose nearest free
two-row spot lies more than half a pitch away (inside a macro, its halo or
a partition) gets no cluster, and no two clusters stand within 11.25 um of
each other, so a narrow lane or channel does not collect several.

============================ ============== ==============
figure                       partition      top
============================ ============== ==============
grid points                  8 x 6          19 x 13
clusters                     43             62
spare cells                  516            744
spare area                   60.2 um2       86.8 um2
worst row point to a cluster 15.7 um        14.9 um
placed, functional cells     55.4%          51.8%
placed, with spares          56.0%          52.6%
chains, flops each           1,093 to 1,095 674
============================ ============== ==============

The figures are those of ``clean-5`` on the placed layouts, against 54.8%
and 50.8% in release 1.2. The top rose by one point without its spares,
because the 227 ps limit adds repair buffers (see *SRAM input transition*),
and it is inside the 54% +/- 3 band on functional cells for the first time.

The top has more clusters than the first estimate of 35 to 40 because its
free rows include the 4.4 um west strip beside the partitions and the
channel between them, which each need a cluster every 15 um of length
however narrow they are. The floorplan check holds each level to its
cluster range (30 to 45 in the partition, 45 to 65 at the top), every
cluster complete and tied, and the worst row point within 25 um of a
cluster.

Spares serve no function until a fix uses them, so the floorplan check
judges the 54% band on functional cells and prints the figure with spares
beside it. The partition's four chains held 1,084 flops each against the
limit of 1,100 and the top's six chains 663 to 669. The band stitch shares
the spare flops evenly, so the partition's chains hold 1,093 to 1,095 and
the top's 674 each. The partition has room for 65 spare flops in all.
We expected sign-off's structure check to see the spares as constant and
unread logic, to be listed by name under ``[[allow]]``. It finds no
constant output, unread input or undriven net among them, and it fails an
``[[allow]]`` entry that matches no finding, so the configurations name the
spares (``spare_c*``) in a comment only and relax nothing. The floorplan
check holds their ties and open outputs instead.

Spares are sized for small logic fixes, a few gates and a register or two
near one place. A change with large fan-out, such as the 512 mask pins of
1.2, still needs a functional ECO (review row E1). The ECO stage of 1.2
adds cells in free rows, which on a finished 1.3 layout hold fill, so it
cannot make a metal-only fix as it stands. The next ECO gives it a mode
that only rewires named spares, with ``base_layers`` in its frozen table
(review row S4).

Release 1.4
-----------

Release 1.4 is the first fix made in metal alone on the 1.3 build. A state
register ``CLEAR_MODE`` makes a clear honour the channel write disable, as
the graphics APIs' channel write mask does for a clear. The base layers,
every cell and its place, the partitions, the pins and the clock tree stay
those of 1.3, and only M1 to M4 with V1 to V3 change, so the fix needs seven
new masks. The interface describes the register and the clear rule.

CLEAR_MODE index
~~~~~~~~~~~~~~~~

The register stores one bit, ``keep_disabled``, at state index 4. Neither
the partitions nor the locked vectors can change in 1.4, so two things were
shown on the 1.3 design before the index was fixed (``runs/index-1.rst``).
No locked vector sent a state word to index 4 (a vector scan, retired in
2.0), and every state decoder of both 1.3 netlists
compares all four index bits, so a word to index 4 changes no register. The
bench run ``state_index`` sends random words to indexes 4 to 14 between
random quads and passes on the RTL and on both levels' netlists. It now
runs in place of random seed 3, whose traffic it repeats, and it also holds
the tests for two mutants of a second draw (``runs/mutants-2.rst``).

The fix on spares
~~~~~~~~~~~~~~~~~

The fix is a hand-written delta on the 1.3 netlist (``eco/clear_mode.toml``),
not a comparison of the 1.3 netlist with a fresh synthesis, which would
return the whole nine-group mask decode. The spare flop has no reset or
enable and only a ``QN`` output, so its ``D`` carries both and it stores
the inverse of ``keep_disabled``. The clear term is built from
``clear_valid`` itself, which an OR2x6 drives past the mask cones, and not
from its inverse, which reaches the spine over 16 um of M5 and M6 and cost
76 ps more in a first try.

============= ====== ====================================================
gate          spare  function
============= ====== ====================================================
index_low     NAND2  index bits 1:0 both zero
index_high    NAND2  index bit 3 zero and ``state_apply``
index_match   NOR2   both of the above
load          NOR2   with index bit 2 set: the word is for index 4
load_n        INV    its inverse (two INV, with ``index_match_n``)
next          OAI22  ``load ? value[0] : keep_disabled`` from the inverted
                     value and state
next_reset    NAND2  with reset: the flop's ``D``
keep          SDFHx1 ``QN`` is ``keep_disabled``; clock leaf and chain
                     place unchanged
keep_n        INV    ``!keep_disabled``
clear_n       NAND2  ``!(clear_valid & !keep_disabled)``, to the one cone
                     that took ``clear_valid`` inverted
clear         INV    the clear term
clear_buffer  BUFx4f the clear term onto the ten pins of the other eight
                     cones
============= ====== ====================================================

Each gate takes the free spare of its master nearest to the nets it joins,
found by query: the decode and mux go to cluster c31 at (138.7, 93.2) um
beside the state word's registers, and the flop and the clear gates to
c19 at (138.7, 78.0) um beside the mask cones. The mux is an OAI22 rather
than the AOI22 of the first plan because the router found no clean way
into all four inputs of c31's AOI22 once the taps were in.

Twelve nets are new. Nine nets of 1.3 are tapped (four state index bits,
value bit 0, ``state_apply``, the reset, ``clear_valid`` and the spare
flop's ``QN``), and four lose loads: ``clear_valid`` its ten cone pins, its
inverse the two pins of the ninth cone, and the two clusters' tie nets
the spare inputs now in use. That is 24 nets against the plan's about 20,
and the configuration's ceiling of 40 is twice the plan's figure.

Layers
~~~~~~

The router rebuilds and moves neighbouring wires when it runs on a whole
database, so the stage never does. It reads the rebuilt 1.3 top and first
compares it with the committed digest of the 1.3 build
(``eco/rop_slice_1.3.digest.json``, written by ``flow/base_digest.py``: a
hash per GDS layer, the placements and pins, the spares and the tapped
nets), and stops on any difference. The digest was recorded from a fresh
rebuild of commit 174759c whose sign-off figures equal ``clean-5``'s, and
``clean-5``'s own build and a third build compare equal to it.

A removed load is cut at its pin, and the wire that then serves nothing is
taken back up to its junction, on M4 at most. Wire above M4 stays, so the
inverse of ``clear_valid`` keeps a dead stub of M5 and M6 where it used to
reach the ninth cone. A new load on an old net gets a stub from a piece of
that net's M2 or M3 wire (its anchor), and pins that move to a new net keep
their old pin access. Each tap, and then the new nets, is routed in a
scratch window around the fix that holds every other wire as a blockage,
on M2 to M4, and a tap whose stage leaves a router violation is routed
again from its next anchor. The routed wire is spliced into the 1.3 DEF.
The stage lists each touched net's layers at its taps and cuts and stops if
one needs V4 or above.

Timing
~~~~~~

No cell can be added or resized, so timing is closed by the choice of
spares and wiring. The clear term adds a NAND2, an INV and a BUFx4f to the
tile banks' mask paths, which take the clear at most 1.25 ns after the
resolve's last beat register.

=================================== ========== ==========
figure                              1.3        1.4
=================================== ========== ==========
mask paths, worst setup at SS       +160.6 ps  +74.7 ps
top, worst setup at SS              +97.0 ps   +74.7 ps
new paths, worst hold at FF                    +20.8 ps
worst SRAM input slew at SS         129.7 ps   129.8 ps
=================================== ========== ==========

These are the stage's own figures on the flow's extraction; sign-off's are
in ``runs/clean-6.rst``. The top's hold margin is 10 ps.

Release 2.0
-----------

Release 2.0 is the next base-layer build and the slice's first faster
grade: the same function, ports, pins, pin order, outline, floorplan and
macro placement as 1.4, closed at 900 MHz (1.111 ns) in functional mode at
both levels, so that the chip team can drop it into the place of the 800
MHz part. Shift stays at 10 ns, and the uncertainty stays 40 ps for setup
and 8 ps for hold. The locked limits change only in the functional period
and in the macro power, which is dynamic power per access cycle and is
scaled to 900 MHz (2.025 mW per 128x64 register file, 1.35 mW per 64x64
and 1.6875 mW per 256x64 SRAM).

CLEAR_MODE in the source
~~~~~~~~~~~~~~~~~~~~~~~~

As after every metal fix, the next base-layer build takes the change into
the source. ``rop_write_mask`` holds ``CLEAR_MODE`` at index 4 exactly as
the 1.4 patch did, and the reference model, the vector generator, the
``masked_clear`` vectors and the write-mask unit bench come with it. The
top's bench runs ``masked_clear`` in place of random seed 2 and
``state_index`` in place of random seed 3, as the patched copy of 1.4 did,
and both folders are now part of the locked testbench. The 1.4 patch, its
mapping onto spares and its sign-off configuration leave main and stay in
the 1.4 commit. The metal-only stage and the digest generator stay, named
by a later fix's make variables.

The index check of 1.4 (no locked vector writes index 4) is retired. It
cannot be kept for the indexes that are still free, because the locked
``masked_clear`` run sends 24 words to indexes 5 to 14 between its clears,
as ``state_index`` does, to show that the decoders ignore them.

Budgets at 1.111 ns
~~~~~~~~~~~~~~~~~~~

A register-to-register stage gets 1,071 ps after the 40 ps setup
uncertainty. A scan flop's clock to output and setup take about 70 ps of
that at SS, so each pipeline stage has about 1,000 ps for logic and wire.
The top's port budgets stay the requirements' figures, so the top keeps
511 ps behind the fragment port, 261 ps behind the kill and retire ports
and 571 ps behind the resolve port. The project's own half-cycle budgets
follow the period.

==================================== ========== ========== ==================
ports                                1.25 ns    1.111 ns   left inside
==================================== ========== ========== ==================
``frag_*`` (top)                     560 ps     560 ps     511 ps
``kill_*``, ``retire_*`` (top)       810 ps     810 ps     261 ps
``rsv_*`` (top)                      500 ps     500 ps     571 ps
``rst_n``, ``scan_*`` (top, func)    625 ps     555.5 ps   515.5 ps
``disp_*``, ``slot``, ``done_*``     300 ps     300 ps     771 ps
``rst_n`` (partition)                360 ps     360 ps     711 ps
``tile_rd_data``                     840 ps     840 ps     231 ps
``tile_wr_*``                        810 ps     810 ps     261 ps
``scan_*`` (partition, func)         1,000 ps   850 ps     221 ps
==================================== ========== ========== ==================

The half-cycle budgets are 555.5 ps because sign-off counts half of
1,111 ps, and the SDC's maximum must be at least that. They are 69.5 ps
under 1.4's 625 ps, well inside the 139 ps that a 900 MHz part gains when it
runs at 1.25 ns, so the slice still meets the 800 MHz chip's budgets.

The partition's budgets are derived as in *Partition port budgets*: the
top's side of each path is estimated from its wire and cells, which do not
change with the period, and the partition keeps the rest. Every budget but
the scan ports' therefore stays. A partition scan port now carries the
top's 555.5 ps half cycle plus up to 292 ps of buffered wire across the die
(release 1.4's flat runs), so its budget is 850 ps each way and the
partition keeps 221 ps for the pin's buffer and the wire to the chain's end
flop. These budgets are internal to the slice and are not seen by the chip.

Closure
~~~~~~~

The kill and retire registers stood in the spine in 1.4, past the
partition, and their wire alone would take the 261 ps that the top keeps
behind those ports. The 23 kill port registers and the registers that drive
``retire_credit`` and ``retire_restart`` are therefore placed in the west
strip beside their pins after global placement, and are held there to the
end. The RTL does not change, and the long wire becomes a full-cycle path
from these registers into the kill table and the retire logic. The
floorplan check fails if one of them leaves the strip or moves more than
3 um from its pin's height. The tree clocks them from a branch near the
clock pin, about 75 ps ahead of the registers' mean at SS, and hold repair
pads their inputs for the top's 20 ps input margin (10 ps of hold margin and
10 ps more for the inputs).

That padding is made on the estimated tree, and on extraction the kill
inputs kept about 18 ps of hold slack at FF more than the margin, while
their setup at SS stayed under the closure margin: in ``clean-7`` sign-off
read +2.9 ps on ``kill_tag[3]``, behind eight hold buffers, and against the
hand-off's reference register the kill inputs read up to 1.3 ps short. The
finish stage therefore takes hold buffers back from these paths on the
extracted routed database, after the routed repair (``flow/hold_trim.tcl``).
Each kill input gives back its hold buffers one at a time, the one with the
most delay at SS first, while the hold slack less that buffer's delay at FF
keeps 25 ps (the 20 ps input margin and 5 ps for the register that sign-off
counts from) and setup is under the closure margin. The input buffer at the
pin stays, and the nets that lose a buffer are routed again. On the routed
top of ``clean-7`` (run ``trim-1``) it took out 15 buffers, one on each of
15 kill inputs; the other eight had no room under the 25 ps or had met the
margin. The flow's worst setup went from +8.2 to +19.7 ps, with no router
violation. In the closing run ``clean-8`` sign-off read +14.4 ps at the top
(``kill_tag[4]``, one of the inputs left alone) in place of +2.9 ps, and the
kill inputs met their budget by 10.2 ps against the hand-off's reference
register (``handoff-9``).

From the clock tree on, setup repair at both levels aims at a closure
margin of 20 ps. At 0 ps it also moved cells of paths that had met to a
slower Vt until their slack was near 0, which cost the FMA paths about
43 ps in 1.3. The Vt plan keeps SLVT at most 25% of a level's cells at
every stage, against the limit of 32%, so that repair keeps room.
Synthesis picks each cell's flavor from its timing and leakage, and
``make report-vt-stages`` counts the share and the cells that change only
their Vt at each stage.

The coupling bound (every coupling capacitance dropped for hold at FF) is
met by hold delay, not by spacing. The 288 fragment inputs run side by side
from their pins to the ingress registers, and those registers drive a
288-bit bus into the spine, to the color queues' write data and on to the
kill table, the dispatcher and the scan hops of the chains there. Without
the neighbours' coupling these paths lost up to 42 ps of hold. The top's
repair therefore holds every path into the ingress registers, every path
out of them and the color queues' write-data pins 20 ps longer than the
rest. The fragment inputs had about +53 ps of setup budgeted at 1.111 ns,
so the delay fits, and the paths out of the ingress registers end in the
spine with 100 ps or more to spare.

A partition's four chains hold 1,093 to 1,095 flops against 1,100, so an RTL
change in place can add about 24 flops a partition. No stage needs one
(see the trial in ``runs/trial20-1.rst``). The partition has about 150 um2
(3.8% of its cell area) between its 55.4% and the band's 57% for upsizing,
and its outline does not grow for the grade.

Dynamic power scales with the clock, to about 13.8 mW a partition and
118.9 mW for the slice against 15 and 130 mW, and the worst static drop to
about 0.18% in a partition and 1.07% at the top, against 0.5% and 2.0%.

Release 2.1
-----------

Release 2.1 is a derivative of 2.0 for a chip whose slice row is shorter.
The RTL, testbench, function, ports, pin order and 900 MHz grade are those
of 2.0, and the chip's site for the slice is 263 x 175 um. The compact part
has two levels of its own, ``rop_blend_compact`` and ``rop_slice_compact``.
They are the same modules with the same instance names and the same
synthesized netlists, with their own settings (``flow/rop_blend_compact.tcl``
and ``flow/rop_slice_compact.tcl``, each read on top of the base settings),
build folders, sign-off configurations and hand-off. ``make ... OUTLINE=compact``
picks them, and 2.0 builds unchanged with the default ``OUTLINE=base``. Their
locked limits are those of 2.0 with die-area goals of 8,400 um2 for the
partition and 46,025 um2 for the top.

Outline
~~~~~~~

Utilization counts standard cells and SRAMs over the core, and for the top
over its own area (the core less the four partitions), with the spares
reported apart. The floorplan check on the 2.0 layouts rebuilt from commit
432af7a (run ``rebuild21-1``) gives the areas that the derivation starts from:

===================================== ============ ============
figure (placement, spares apart)      partition    top
===================================== ============ ============
cells and SRAMs                       5,271 um2    6,278 um2
core (own area at the top)            9,389 um2    12,094 um2
utilization                           56.1%        51.9%
===================================== ============ ============

The partition's width must be a whole number of 0.432 um steps (sites, M3
and M5) and its height of 2.16 um steps (rows and M4), and its core has a
1.08 um margin. With 66% as the aim, 242 steps by 37 give 104.544 x 79.92 um
(8,355 um2), a core of 102.384 x 77.76 um and 5,271 / 7,961 = 66.2%. One
more width step (8,390 um2) still fits the goal but not the site at 1.5:1,
and one more row step makes the top taller than the site, so the locked
goals leave no looser outline.

The top is built from the west edge: a 1.08 um margin, the west strip, two
partitions, the spine, which keeps 2.0's 45.468 um, and the margin again.
Its height is two margins, two partitions and the channel. At 1.5:1 the
height 174.96 um (648 rows) gives the width 262.44 um (4,860 sites), and

* the west strip is 262.44 - 2.16 - 2 x 104.544 - 45.468 = 5.724 um, up from
  5.4 um,
* the core is 172.8 um tall, and two partitions and a channel of at most
  12 um take 171.72 um at 11.88 um (44 rows), so four rows (1.08 um) are
  left, and they stay at the north edge above the north partitions,
* the top's own area is 11,556 um2, which its cells and SRAMs fill to 54.1%
  on the compact top's placement (``trial21-1``), inside the 54 +/- 3% band.

The tile banks stand in pairs against the core's north and south edges, as
in 2.0. Each stack is 2 x 33.6 + 0.54 um tall with a 1 um halo, so the
middle band of the spine, which holds the dispatcher, the ingress and
resolve logic and the crossbar's turns, is 172.8 - 2 x 68.74 = 35.32 um
tall (2.0: 47.2 um). That leaves 45.468 x 35.32 = 1,606 um2 for the top's
cells there, against 2,146 um2 in 2.0.

The pin groups keep their order, sides, layers and pitch. The top's
groups stay centred on their edges (the fragment, clock, reset and scan
pins over 100 um about the middle of the west edge, now at 87.48 um), and
the kill and retire pins keep their 20 um from the south end. The
partition's 245 pins spread over the halves of its east edge as in 2.0. On
the 79.92 um edge the tile pins stand 0.272 um apart (2.0: 0.296 um) and
the dispatch, done and scan pins 0.349 um apart (0.379 um), still more than
five M4 tracks a pin. The compact abstract is a new one, not a drop-in for
2.0, and the chip team routes to the same pattern moved with the edges.

The three partition SRAMs no longer stack in the west column: the microcode
RAM (16.72 x 42 um) and one register-file copy (8.36 x 33.6 um) with their
halos need 78.6 um against the core's 77.76 um. On the 2.0 placement the
read data of both copies (464 loads each) goes to operand select around
(43, 40) um, and the microcode RAM's address comes from the scheduler
around (68, 53) um. So the two copies now stand in the west column, one in
each corner, with their pins east towards operand select and 10.56 um of
full-width rows between them, and the microcode RAM stands on the north
edge 18 um east of the column, pins east towards fetch and the scheduler.
The strip between it and the column carries the reads of the copy that it
faces.

Power and drop
~~~~~~~~~~~~~~

Power stays about 14.0 mW a partition, because the logic and its activity
do not change. The partition's current density rises by the core ratio
(9,389 / 7,961 = 1.18), so clean-8's 0.14% drop would rise to about 0.17%.
Sign-off measured 0.112% on the compact partition (``blend-compact-1``),
since its straps are shorter from the supply pins. The top's bumps keep the
16 um pads at a 50 um pitch for each rail in four rows centred on the die
(y = 12.48 to 162.48 um), but the narrower die holds five VSS columns in
place of six, so VSS has 20 bumps in place of 24 and VDD keeps 20.
Sign-off measured 1.25% at the compact top (``slice-compact-1``) against
clean-8's 1.08%, as estimated, against the limit of 2.0%.

Budgets and closure
~~~~~~~~~~~~~~~~~~~

The top's port budgets are the requirements' figures and do not change.
The partition's budgets are derived from the top's side of each path, whose
wires only get shorter (each partition is 9.1 um narrower and 6.5 um lower),
so the compact part keeps 2.0's partition budgets and constraints, and the
budget check holds the flat paths to them. The hand-off's SDC numbers, models
and latency table are measured on the compact layouts and are its own.

The compact levels use the 2.0 flow and its levers as they stand: the 20 ps
closure margin, the Vt plan, the west-strip port registers, the 555.5 ps
half-cycle budgets, the coupling hold margin on the ingress paths and the
hold trim on the kill inputs. The partition's placement density goes from
0.62 to 0.72, since its cells fill 66% of the core. Both levels routed with
no overflow and no router violation on the first trial (``trial21-1``), and
sign-off passed every timing check on it. The compact partition read +29.9
ps of setup at SS (``scan_in[3]``), against +6.6 ps in 2.0 on
``tile_rd_data[42]``. The hold trim on the partition's port inputs was
therefore not applied, and the partition keeps 2.0's finish stage. The
compact top read +9.2 ps on ``kill_tag[5]``, one of the kill inputs that the
trim leaves alone for lack of hold room (2.0: +14.4 ps on ``kill_tag[4]``).
No RTL change was needed.

Verification
------------

The reference model in ``model/rop_model`` defines the expected results, and
its FP16 arithmetic follows *Maroua-ROP interface*, section Arithmetic. The
top-level testbench is self-checking, written from the interface document, and
compares each resolve beat and the count and order of retire credits with the
model. It tests each partition where it stands.

The tag, kill and credit protocol and the dispatcher's issue cycle are
model-checked in Murphi (``make model``). Their results and what they leave
out are recorded with the models, and each counterexample becomes a bench
run.

Sign-off checks function, equivalence, timing at both corners in both modes,
layout, drop, DRC and LVS. The project's own scripts cover the rest: a scan
shift simulation through each chain, a short four-state simulation in which
no control output is unknown after reset, flat timing across both levels,
and the targets that sign-off does not measure (SLVT share, insertion delay
and skew across the levels, hold-buffer area, utilization).

The Murphi models ran with no error: the tag protocol in 959,624 states and
the dispatcher's issue cycle in 2,678,088 (``model/murphi/README.rst`` gives
their sizes, what they leave out and each counterexample found while the
rules above were being settled). The testbench has thirteen runs, which reach
100% of the RTL's lines and branches at both levels (``make bench``). Its
mutant scores are given in the README, section Targets.

RTL freeze
----------

The RTL was frozen at commit 98946f8, after the partition lost its surplus
flops and the assertions were made safe for random-start gate simulation.
From then on an RTL change needs a reason from a report, a review row or a
failing test. Release 1.0 was built on that RTL from commit 7b87c97 and
signed off in the rebuild from a clean checkout ``clean-2``.

Release 1.1 changes the RTL once, at commit 57576df, to cut the SRAM clock
power that ``clean-2`` measured (see *Power*). The three SRAM wrappers clock
each macro pin through its own ``rop_clock_gate``, enabled by that port's
enable, with ``scan_en`` as the test enable. ``blend_regfile`` and
``rop_tile_buffer`` had no ``scan_en`` before and now take it from their
parent. A gated pin loses only the edges of cycles in which its port does
nothing, and the macros hold their outputs in such cycles. Nothing that a
port can see changes, and the testbench and its vectors are locked for this
release to hold the change to that.

If an enable path inside the partition misses setup once its gate is in,
it must be fixed without moving any edge that a port or the tile slots can
see. The partition's worst setup slack was +18.3 ps at SS in ``clean-2``, so
such a miss is possible. The quad path has one spare edge (13 of 14), and
this release does not spend it (review row G2). Power, drop, hold and the
clock figures are measured again in the rebuild from a clean checkout of
release 1.1, ``clean-3``.

Release 1.3 changes the RTL again, to take in the write disable of release
1.2 for a new base-layer build (see *Release 1.3*). The testbench and its
vectors are those of the 1.2 patch, locked as they are. Release 1.4 leaves the
RTL of main as it is, so that ``make`` rebuilds the 1.3 layouts that its
fix starts from. The change is the patch ``eco/masked_clear.patch``,
applied to a copy, and the bench of main gains the run ``state_index`` in
place of random seed 3 (see *Release 1.4*).

Release 2.0 takes that patch into the source unchanged (see *Release 2.0*).
Its testbench, with ``masked_clear`` and ``state_index``, is locked before
closure starts, so no RTL change made for timing may move an edge that the
ports can see.
