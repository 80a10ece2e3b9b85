Maroua-ROP interface
====================

This document gives everything that can be seen at the ports of the slice
(``rop_slice``) and of the blend partition (``rop_blend``): the port tables,
the packet formats, the blend instruction set, and the cycle rules that hold
between ports. The testbench and the reference model are written from it.
Edges are counted as in the specification: edge 0 is the rising edge of
``clk`` at which a transfer is accepted, and cycle *n* is the interval that
starts at edge *n*.

Slice ports
-----------

Every output is driven straight from a register. Every input is captured in
a port register before any decision uses it, except ``rsv_ready``, which
also steers the output skid buffer, and ``frag_valid`` and
``frag_data[287:286]``, which clear ``frag_ready`` at the edge that accepts
an in-band packet.

============== === ===== ==================================================
port           dir bits  meaning
============== === ===== ==================================================
clk            in  1     core clock, 900 MHz
rst_n          in  1     reset, active low, synchronous to ``clk``
scan_en        in  1     scan shift enable, 0 in functional mode
scan_in        in  22    scan chain inputs
scan_out       out 22    scan chain outputs
frag_valid     in  1     fragment packet valid
frag_data      in  288   fragment packet, see `Fragment packets`_
frag_ready     out 1     fragment port can accept at the next edge
kill_valid     in  1     late coverage kill valid
kill_tag       in  6     tag of the quad that the kill belongs to
kill_mask      in  16    1 = sample killed, bit *k* matches ``frag_data[256+k]``
retire_credit  out 1     one quad retired, in tag order
retire_restart out 1     slice ready again after reset, see `Reset`_
rsv_valid      out 1     resolve beat valid
rsv_last       out 1     last beat (row 255) of a resolve
rsv_data       out 256   resolve beat, see `Resolve`_
rsv_ready      in  1     resolve consumer accepts the beat
rsv_restart    out 1     a reset ended the current resolve, see `Reset`_
============== === ===== ==================================================

A transfer on a valid/ready port happens at an edge where both are 1.
The slice reads ``frag_data`` only at a transfer, so the source may lower
``frag_valid`` or change ``frag_data`` at any edge without one.
``kill_valid`` has no ready: a kill is accepted at every edge where it is 1,
except while the slice drops kills (`Reset`_).

Scan chains 0 to 5 belong to the top. Chains 6 to 21 belong to the
partitions, four each, in instance order: ``u_blend_sw`` 6 to 9,
``u_blend_nw`` 10 to 13, ``u_blend_ne`` 14 to 17, ``u_blend_se`` 18 to 21.
In the RTL the scan outputs are tied low. The chains are stitched after
placement.

Fragment packets
----------------

``frag_data[287:286]`` gives the packet kind.

==== ================ ==============================================
kind name             fields
==== ================ ==============================================
0    quad             pixels, coverage, position, tag
1    microcode word   ``[63:0]`` word, ``[71:64]`` address
2    state word       ``[63:0]`` value, ``[67:64]`` register index
3    tile command     ``[63:0]`` clear color, ``[65:64]`` operation
==== ================ ==============================================

Fields of a quad:

============ ==================================================================
bits         field
============ ==================================================================
255:0        pixel *j* at ``[64j+63:64j]``, channel *c* at ``[16c+15:16c]`` of it
271:256      coverage, four samples a pixel, sample *s* of pixel *j* at bit ``256+4j+s``
279:272      position of the quad in the tile, ``[275:272]`` quad x, ``[279:276]`` quad y
285:280      tag
============ ==================================================================

Channels are FP16 in the order R, G, B, A (channel 0 is R). Pixel *j* of the
quad at (qx, qy) is the pixel (2qx + j mod 2, 2qy + j div 2) of the 32x32
tile. Bits of a packet that no field uses are ignored.

Tile command operations: 0 resolves the tile and then clears it to the
clear color, 1 clears it without output, 2 and 3 are ignored (the packet is
dropped once the drain rule below is met).

Tag order
~~~~~~~~~

The depth unit hands out tags 0, 1, 2, ... 63, 0, 1, ... and holds a credit
for each (64 in all). The fragment source sends every tag exactly once and
in tag order, whether or not the quad is visible. A quad that the shader
discards entirely is still sent, with zero coverage. The depth unit sends
exactly one kill for every tag, before, with or after its quad. Kills of
different tags may arrive in any order. A new use
of a tag is sent only after ``retire_credit`` has returned the credit of the
old use. A quad whose tag is out of order is a protocol error. The RTL
asserts against it, and the slice's behaviour after one is undefined.

In-band packets
~~~~~~~~~~~~~~~

A microcode word, state word or tile command waits in the fragment port
register until every quad accepted before it has retired and any running
resolve or clear has made its last write. It is then applied, and the port
accepts again. ``frag_ready`` is low while a packet waits. Microcode words
and state words are broadcast to all four partitions. The dispatcher issues
no quad in the four cycles after it has sent a microcode or state word.

``frag_ready`` is also low while a resolve or clear is running and for three
cycles after a microcode or state word is applied. Quads that arrive then
would only wait in the queue, and every quad behind them would inherit the
wait, so we hold them at the port instead. This costs no rate, because the
dispatcher could not issue them any earlier.

A packet is applied at edge *P*, the edge after its accept or after the last
earlier quad's credit, whichever is later. ``frag_ready`` is 1 again at
*P* + 4 after a microcode or state word, at *P* + 1 after a tile command 2
or 3, at *P* + 130 after a clear, and two edges after a resolve's clear
write of row 255. That is one edge after its last beat when the consumer
takes every beat as it comes.

Kills
-----

The kill table keeps a 16-bit mask for each tag with two flags, quad
arrived and kill arrived. Whichever of the two comes second completes the
tag. The stored coverage of a completed tag is ``coverage & ~kill_mask``. A
kill and the quad of the same tag may arrive in either order or at the same
edge. The outcome is the same in all three cases.

A completed quad whose coverage is all zero is not issued to a partition.
It still retires in tag order and raises ``retire_credit`` like any other.

Dispatch and ordering
---------------------

Quads issue in tag order. The head quad is held while any quad in flight
(issued, and its partition's ``done`` not yet registered at the top) has the
same position. Quads at different positions may complete in any order in
the tile, since they touch different pixels. Two quads at one position are
blended in tag order.

A pixel whose four samples are all killed is still dispatched, but its
tile write is suppressed. The pixel of the tile is then unchanged.

Retire
------

``retire_credit`` is 1 for one cycle for each quad, in tag order, and never
before the edge at which the quad's last tile write is made. The last
write is the pixel with the latest write edge, which is not always pixel 3,
and a pixel whose write is suppressed counts at the edge where it would
have been written. For a
one-instruction program without contention, the credit of a quad accepted
at edge 0 rises at edge 13 (the latency limit is 14). The edges of longer
programs are given in `Programs of more than one instruction`_. When the
kill arrives after its quad, these edges count from the edge that accepts
the kill (a one-instruction quad's credit rises 13 edges after it).
Contention can only delay these edges.

Resolve
-------

A resolve sends the 32x32 tile as 256 beats. Beat *k* carries row *k* of
the four bank pairs: ``rsv_data[64j+63:64j]`` is the pixel in bank pair *j*
at row *k*. Pixel (x, y) is held in pair ``2(y mod 2) + (x mod 2)`` at row
``{y div 2, x div 2}`` (row bit 7 is bit 3 of ``y div 2``). ``rsv_last`` is
1 on beat 255 only. The stored word format follows the state register
``CTRL.format`` that was in force when the pixel was written.

After a beat has been read, the same row of the four pairs is written with
the clear color (row *k* is cleared no earlier than the edge after it was
read). Quads of the next tile wait until the last clear write has been
made. A clear without output (operation 1) writes every row with the clear
color in 128 cycles and sends no beat.

``rsv_valid`` stays high until the beat is taken. ``rsv_data`` and
``rsv_last`` hold while ``rsv_valid`` is high and ``rsv_ready`` is low.

Reset
-----

``rst_n`` is synchronous and active low. It is registered at the top and
again at each partition port, so every register of the slice leaves reset
at the same edge. A reset, however short (one cycle is enough), loses
every quad, kill and in-band packet in flight, and every register returns
to its reset value. Blend state and clear color reset to zero, so the
program start address is 0 and the format is FP16. The microcode SRAM is
not cleared, so the source must load the program again after every reset
before it sends a quad.

With ``rst_n`` first sampled low at edge *L*, it has passed the two reset
registers at the top and the slice's registers take their reset values at
edge *L* + 2. ``frag_ready``, ``rsv_valid`` and ``retire_credit`` are
already 0 at that edge, because the first reset register clears them, so no
transfer takes place at the edge that resets the logic behind a port. A
transfer at *L* + 1 still meets running logic and is lost with the rest of
the traffic. From *L* + 2 until the restart, the slice holds these three
outputs low and drops every kill. After reset the slice first writes zero to all 256 rows of the four
bank pairs (the tile is cleared to transparent black, 128 cycles). It
then raises ``retire_restart`` and ``rsv_restart`` together for exactly
one cycle.

The senders see the restart at the edge that ends that cycle (edge *R*).
The slice keeps ``frag_ready`` low and drops kills up to and including edge
*R* + 4, so the first quad or kill can be accepted at edge *R* + 5, where
``frag_ready`` is 1. With *H* the first edge at which ``rst_n`` is sampled
high, *R* is *H* + 130 and the first transfer can be at *H* + 135.
The depth unit drives its first new kill no earlier than the
cycle that ends at edge *R* + 5, since a kill sampled at *R* + 4 or before
is dropped and its tag would never retire. Both
senders must stop old traffic by edge *R* + 4. The depth unit takes all 64
credits back and restarts its tags at 0. The resolve consumer discards any
unfinished tile and expects the next beat to be row 0. A reset while
``rst_n`` is already low, or during the clear, starts the sequence again.

Blend partition ports
---------------------

The partition is instantiated four times as ``u_blend_sw``, ``u_blend_nw``,
``u_blend_ne`` and ``u_blend_se``, with index *p* = 0 to 3 in that order.
Every port is registered on both sides of the boundary, except the two tile
paths. On those the SRAM is the top-side register: ``tile_rd_data`` comes
from an SRAM's read data through the pair select and the 4:1 slot mux, and
``tile_wr_*`` drive the SRAMs' write pins through the other crossbar
direction. Both are one-cycle paths timed flat.

=============== === ==== =========================================================
port            dir bits meaning
=============== === ==== =========================================================
clk             in  1    core clock
rst_n           in  1    reset from the top's first reset register
scan_en         in  1    scan shift enable
scan_in         in  4    scan chain inputs
scan_out        out 4    scan chain outputs
slot            in  2    bank pair owned at the next bank edge, see `Slots`_
disp_valid      in  1    dispatch word valid
disp_kind       in  2    0 pixel, 1 microcode word, 2 state word
disp_pixel      in  2    pixel index *j* in its quad, which is also its bank pair
disp_last       in  1    last pixel of its quad
disp_tag        in  6    tag of the quad
disp_row        in  8    pixel: tile row; microcode: address; state: register index
disp_cov        in  4    pixel: coverage after kill, one bit a sample
disp_data       in  64   pixel: source color; microcode: word; state: value
tile_rd_data    in  64   destination word of the pixel sent one cycle earlier
tile_wr_valid   out 1    write ``tile_wr_data`` at the next bank edge
tile_wr_row     out 8    tile row to write
tile_wr_data    out 64   packed result
done_valid      out 1    all pixels of quad ``done_tag`` are written or about to be
done_tag        out 6    tag of the completed quad
=============== === ==== =========================================================

Slots
~~~~~

The crossbar is time-slotted. Number the edges after reset *n*. At bank
edge *n*, partition *p* owns bank pair ``(p + n) mod 4`` for reading and
writing. A partition's ``tile_wr_*`` registers, loaded at edge *n*, are
written into the pair that the partition owns at edge *n* + 1. The
partition's registered copy of ``slot`` at edge *n* holds
``(p + n + 1) mod 4``.

The dispatcher sends a quad to partition *p* as four pixels on four
consecutive cycles. Pixel *i* of the sequence is in the partition's port
register at edge *t* + *i*, and its destination was read at bank edge *t*
+ *i* from the pair that *p* owns at that edge, so that pixel has index
``(p + t + i) mod 4``. Its destination is in the ``tile_rd_data`` port
register at edge *t* + *i* + 1.

The slot rule: a pixel's bank write edge lies a multiple of four cycles
after its bank read edge. A pixel of a one-instruction program is written
exactly eight cycles after its read, with no wait. The RTL asserts both.

Credits and done
~~~~~~~~~~~~~~~~

A partition holds 16 threads and takes a quad only when four are free. The
dispatcher keeps four quad credits for each partition, takes one at issue
and returns it when the partition's ``done_valid`` reaches its done
register. ``done_valid`` is 1 for one cycle per quad. It is raised no
earlier than two cycles before the bank write edge of the quad's last
written pixel, so the retire credit, two registers later, never comes
before that write. For a one-instruction program, ``done_valid`` is
registered at the edge where the quad's last pixel enters the pack stage.

Programs of more than one instruction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without contention, the edges at which a quad is written follow from its
program alone. Take a quad accepted at edge 0 that meets no other traffic.
Its pixels reach the partition on consecutive cycles, and pixel *i* of the
sequence is read at bank edge 2 + *i*. Its first instruction issues at
edge 4 + *i*. Each later instruction issues 4 edges after the one before
it, because the quad's four pixels take turns at the partition's one issue
slot. When it depends on the one before, it issues 8 edges after that one
instead. The earlier result reaches the register file 5 edges after the
earlier instruction issues, and the dependent instruction is then fetched,
checked against the scoreboard and read from the register file in 3 more.

An instruction depends on the one before when that one has ``wr`` set and
the later one writes the same ``rd`` or reads it. It reads register ``ra``
when any of its five operand fields selects RA, even a field that its
post-operation ignores, and ``rb`` in the same way. Naming a register in
``ra`` or ``rb`` without selecting it is not a read. A result from two or
more instructions back is always in the register file by then, so only the
instruction just before counts.

Pixel *i* is written to its bank 6 edges after its last instruction issues.
Every step is 4 or 8 edges, so the write falls a multiple of four after the
bank read and never waits for its slot. For a program of N instructions, D
of which depend on the one before, pixel *i* is written at edge
10 + *i* + 4(N - 1) + 4D. When N is 2 or more, ``done_valid`` is registered
as pixel 3 enters the ``tile_wr_*`` register, and ``retire_credit`` rises
one edge after pixel 3 is written.

=== === ============================== =================
N   D   bank writes of pixels 0 to 3   ``retire_credit``
=== === ============================== =================
2   0   14, 15, 16, 17                 18
2   1   18, 19, 20, 21                 22
3   0   18, 19, 20, 21                 22
3   1   22, 23, 24, 25                 26
3   2   26, 27, 28, 29                 30
=== === ============================== =================

For example, the alpha blend ``mul r0, dst, 1-src.a`` then
``fma out, src, src.a, r0`` has N = 2 and D = 1, so an isolated quad's
credit rises at edge 22. In ``mul r0, src, dst``, ``mul r7, dst, c0``,
``fma out, r0, r7, src`` only the third instruction depends on the one
before it (through r7), so D = 1 and the credit rises at edge 26.

Blend state
-----------

Written by state words. ``CTRL`` and the constants are read by every pixel
issued after the write, and ``CLEAR_MODE`` by every clear write made after it.

===== ========== ====================================================================
index name       fields
===== ========== ====================================================================
0     CTRL       ``[7:0]`` program start, ``[9:8]`` format, ``[10]`` logic op enable, ``[14:11]`` logic op,
                 ``[18:15]`` write disable (R, G, B, A), from release 1.2
1     CONST0     four FP16 channels, R in ``[15:0]``
2     CONST1     four FP16 channels
4     CLEAR_MODE ``[0]`` keep_disabled, from release 1.4, see `Masked clear`_
===== ========== ====================================================================

Other indexes are ignored. ``CLEAR_MODE`` is held at the top alone, and the
partitions ignore index 4 like any other free index. Formats: 0 FP16,
1 UNORM8, 2 UNORM10, 3 is treated as FP16.

Stored word formats:

======= ===================================================================
format  layout of the 64-bit tile word
======= ===================================================================
FP16    R ``[15:0]``, G ``[31:16]``, B ``[47:32]``, A ``[63:48]``
UNORM8  R ``[7:0]``, G ``[15:8]``, B ``[23:16]``, A ``[31:24]``, ``[63:32]`` zero
UNORM10 R ``[9:0]``, G ``[19:10]``, B ``[29:20]``, A ``[31:30]`` (2 bits), ``[63:32]`` zero
======= ===================================================================

Blend programs
--------------

A pixel runs the program that starts at ``CTRL.program_start``, one
instruction at a time, until an instruction with ``last`` set. The program
counter wraps from 255 to 0. A program has no branches. Each thread keeps
the source color (FP16) and the destination word (as stored) in its own
registers, and has eight 64-bit registers r0 to r7 in the register file.
The first instruction of a program must not read r0 to r7, since a new
thread's registers hold values from earlier pixels. The result is undefined
(and the reference model stops with an error) when a program reads a
register before writing it, sets reserved bits, runs 256 instructions
without ``last``, or runs from microcode never written since reset. Pixels
with zero coverage in a partly covered quad run the program like the
others. CTRL keeps bits 18:0 only (14:0 before release 1.2).

Channel write disable
~~~~~~~~~~~~~~~~~~~~~

From release 1.2, ``CTRL[18:15]`` disables the tile write of single
channels: R in bit 15, G in 16, B in 17 and A in 18. Its reset value is 0,
which writes every channel as in earlier releases. A partition write of a
pixel stores the program's word only in the bits of enabled channels, and
the bits of a disabled channel keep the value stored in the tile. This is
the channel write mask of the graphics APIs. Without it a program needs one
more instruction with ``sel`` to keep a channel, which halves the rate of a
one-instruction program.

The bits of a channel follow the format in force, the ``CTRL.format`` set by
the same state word or an earlier one:

======= =============== =============== =============== ===============
format  R               G               B               A
======= =============== =============== =============== ===============
FP16    ``[15:0]``      ``[31:16]``     ``[47:32]``     ``[63:48]``
UNORM8  ``[7:0]``       ``[15:8]``      ``[23:16]``     ``[31:24]``
UNORM10 ``[9:0]``       ``[19:10]``     ``[29:20]``     ``[31:30]``
======= =============== =============== =============== ===============

Format 3 is treated as FP16. For the UNORM formats, bits 63:32 belong to no
channel and are written (as zero) whatever the field holds. The mask acts on
the word after the logic op, so the logic op on or off makes no difference
to which bits are kept. For example, UNORM10 with G and A disabled
(``CTRL[18:15]`` = 4'b1010) writes bits 9:0, 29:20 and 63:32 and keeps
bits 19:10 and 31:30.

A clear write (the clear after each resolve beat, and a clear without
output) ignores the field and writes the whole word with the clear color,
unless ``CLEAR_MODE`` asks it to keep the disabled channels (see `Masked
clear`_). A pixel whose write is suppressed writes nothing, as before. The
retire edges, the tile slots and the rate do not change.

Masked clear
~~~~~~~~~~~~

From release 1.4, bit 0 of ``CLEAR_MODE`` (``keep_disabled``, state index 4)
applies the channel write mask to clears as well. Its reset value is 0, and
while it is 0 every clear write stores the whole clear color, as in release
1.3. While it is 1, every clear write (the clear after each resolve beat, and
a clear without output) stores the clear color only in the bits of enabled
channels, under the format in force, exactly as a partition write does. The
bits of disabled channels keep their stored value. For the UNORM formats,
bits 63:32 belong to no channel and take bits 63:32 of the clear color. Bits
63:1 of the state word are ignored.

For example, take UNORM8 with B disabled (``CTRL[18:15]`` = 4'b0100) and
``CLEAR_MODE`` at 1. A clear to 0x1122334455667788 over a stored word
0x00000000AABBCCDD writes bits 15:0 and 63:24 and keeps bits 23:16, so the
word becomes 0x1122334455BB7788.

The word is applied as every state word is, after the quads ahead of it have
retired and any running resolve or clear has made its last write, so it never
changes during a clear. The reset clear runs with ``CLEAR_MODE`` and ``CTRL``
at their reset values, so it writes every bit.

Instruction word
~~~~~~~~~~~~~~~~

======= ======= ==========================================================
bits    field   meaning
======= ======= ==========================================================
6:0     opa     operand A, multiplicand
13:7    opb     operand B, multiplicand
20:14   opc     operand C, addend
27:21   opd     operand D, post-operation
34:28   ope     operand E, post-operation
37:35   ra      register read on port A
40:38   rb      register read on port B
43:41   post    post-operation
46:44   rd      destination register
47      wr      write the result to ``rd``
48      last    last instruction; the result is packed and written to the tile
63:49   zero    reserved, must be zero
======= ======= ==========================================================

An operand field holds a select in ``[3:0]`` and modifiers in ``[6:4]``.

====== ====== ========================================================
select name   value
====== ====== ========================================================
0      SRC    source color
1      DST    destination, unpacked to FP16 under the ``CTRL.format``
              that the pixel reads, whatever format the word was written in
2      ZERO   0.0 on every channel
3      ONE    1.0
4      HALF   0.5
5      TWO    2.0
6      C0     ``CONST0``
7      C1     ``CONST1``
8      RA     register ``ra``
9      RB     register ``rb``
10-15         reads as 0.0
====== ====== ========================================================

Modifiers are applied in this order:

==== ========= =================================================================
bit  name      action
==== ========= =================================================================
6    ALPHA     channel A copied to all four channels (every operand)
5    ONE_MINUS 1 - x, rounded to FP16 (operands A and B only, ignored elsewhere)
4    NEG       sign flipped (operands A, B and C only, ignored on D and E)
==== ========= =================================================================

The four channels run in four lanes. In each lane the FMA computes
t = A x B + C with one rounding. The post-operation then gives the result:

==== ===== ===========================================================
post name  result, per lane
==== ===== ===========================================================
0    NONE  t
1    MIN   minNum(t, D)
2    MAX   maxNum(t, D)
3    SAT   t clamped to [0, 1]
4    RCP   reciprocal seed of t
5    SEL   D if t < 0, else E
6, 7       t
==== ===== ===========================================================

If ``wr`` is set, the result is written to register ``rd`` of the thread.
If ``last`` is set, the result is packed to the format, the logic op is
applied if enabled, and the word is written to the tile unless the pixel's
coverage is all zero.

Arithmetic
~~~~~~~~~~

All arithmetic is bit exact, and the reference model is its definition.

* Inputs that are subnormal are taken as zero of the same sign. A result
  whose rounded magnitude is below 2^-14 becomes zero with the sign of the
  exact result.
* The FMA rounds the exact value of A x B + C once, to nearest, ties to
  even. An exact zero sum is +0, unless the product and C are both
  negative, which gives -0. Overflow gives infinity.
* Any NaN input, infinity times zero, or a sum of opposite infinities
  gives the NaN 0x7E00. Every NaN that leaves a unit is 0x7E00.
* 1 - x is the same adder with one rounding. NEG flips the sign bit of
  any value except a NaN, which stays 0x7E00.
* minNum and maxNum return the other operand when one is a NaN and 0x7E00
  when both are. -0 is below +0.
* SAT gives 0 for a NaN, +0 for -0 and for negatives, and 1.0 for values
  above 1.0.
* SEL takes t < 0 only for a negative nonzero number; -0 and a NaN select
  E.
* "Rounded magnitude" means rounded to 11 significant bits with an
  unbounded exponent. So 2^-14 - 2^-25 becomes zero, while 2^-14 - 2^-26
  rounds up to 0x0400.
* MIN, MAX, SAT and SEL take a subnormal input as a zero of the same sign
  and return that zero. No unit ever outputs a subnormal or a NaN other
  than 0x7E00. NEG only flips the sign of a subnormal, and the unit that
  uses it flushes it.
* RCP of a normal x with biased exponent e and fraction f gives sign of x,
  biased exponent 29 - e, and fraction ``RCP_TABLE[f[9:5]]``, where
  entry *i* is round(1024 x (2 / (1 + (i + 0.5) / 32) - 1)), capped at
  1023. An exponent below 1 gives zero with the sign of x. RCP of zero
  gives infinity of the
  same sign, of infinity gives zero of the same sign, and of a NaN gives
  0x7E00.

Pack and unpack
~~~~~~~~~~~~~~~

An *n*-bit unorm value v unpacks to v / (2^n - 1), rounded to FP16 to
nearest, ties to even (n = 8 for UNORM8, 10 for the color channels of
UNORM10, and 2 for its alpha). FP16 unpacks as stored.

A channel x packs to unorm *n* bits as 0 for a NaN or x <= 0, 2^n - 1 for
x >= 1, and otherwise round(x x (2^n - 1)) to nearest, ties to even,
computed exactly. FP16 packs as it is.

The logic op, when enabled, acts on the packed source word S and the
stored destination word D, bit by bit: the result bit is
``logic_op[2s + d]`` for source bit s and destination bit d. So 4'b1100
copies the source, 4'b0110 is XOR and 4'b1000 is AND. For UNORM formats,
bits 63:32 of the result are forced to zero.

Where requests meet
-------------------

================================================ =====================================================
case                                             outcome
================================================ =====================================================
kill and quad of one tag, either order or same   same result in all three cases
edge
two quads at one tile position                   the younger is held until the older's ``done`` is
                                                 registered at the top, then blended in tag order
a bank read and a bank write of one row at one   the read returns the old word. Dispatch never lets
edge                                             this happen for one pixel, and a resolve clears a
                                                 row only after reading it
microcode write against a fetch                  cannot meet: the write waits until every earlier
                                                 quad has retired
in-band packet against a running resolve         the packet waits until the resolve's last clear write
next tile's quads against a resolve              they wait until the resolve's last clear write
retire order                                     strictly by tag, whatever order the partitions finish
reset in mid-traffic                             all in flight is lost, then clear, then restart
partition write with a channel disabled          the disabled channel's bits keep the stored value,
                                                 the others take the program's word
state word that changes ``CTRL[18:15]`` between  the older quad is written under the old field and
two quads at one position                        the younger under the new one, since the state word
                                                 waits until the older quad has retired
resolve while ``CTRL[18:15]`` is set             the beats carry the stored words, and each clear
                                                 write stores the whole clear color. From release
                                                 1.4, with ``CLEAR_MODE`` at 1, it stores only the
                                                 bits of enabled channels (and bits 63:32 in the
                                                 UNORM formats)
reset while ``CTRL[18:15]`` is set               the field returns to 0, so the first quad after the
                                                 restart writes every channel
``CLEAR_MODE`` word between resolve and clear    release 1.4: the word waits for the resolve's last
                                                 clear write, so every clear of that resolve uses
                                                 the old value and the clear after the word the new
                                                 one
reset while ``CLEAR_MODE`` is 1                  release 1.4: the register returns to 0 together
                                                 with ``CTRL[18:15]``, and the reset clear writes
                                                 every bit
first clear after a reset                        release 1.4: ``CLEAR_MODE`` stays 0 until a state
                                                 word sets it, so this clear writes the whole word
                                                 even after a ``CTRL`` word has disabled a channel
================================================ =====================================================
