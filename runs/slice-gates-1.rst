SRAM clock gates in the clock trees
===================================

Release 1.1 puts a clock gate in front of each of the 44 SRAM clock pins
(the specification, sections Clock and Power). The clock step already took
the SRAM pins off the tree and hung them on a BUFx12 of their own, or on a
spine tap at the top, so that they land just before the partitions' flops.
With the gates in, the flow takes each gate's clock input off the tree
instead and hangs it where the SRAM pin used to hang. Arrivals are still
judged at the SRAM pins.

Cause and fix
-------------

The first partition build (``blend-gates-0``, not kept) hung the gates with
nothing after them. An ``ICGx1`` cannot drive the 25 fF of an SRAM clock
pin: the register file's read clock came out at 387 ps of slew and the gate
alone took 189 ps. A BUFx12 now sits beside each SRAM pin behind its gate
(``flow/cts.tcl``), so the gate drives one buffer input and the buffer the
pin. The gate takes 26 to 29 ps at SS and the gate with its buffer about
70 ps, against about 45 ps for the buffer alone in 1.0.

The partition was then signed off alone (``blend-gates-1``): all checks
passed but the record, which still held 1.0's power, at 12.05 mW and hold
+2.8 ps at FF. The first top (``slice-gates-1``), built at commit 4fee24d
with the widest ``scan_en`` net allowed 100 loads in place of 80 (the
``scan_en`` tree of ``runs/slice-scan-1.rst`` was not in yet), kept the spine taps aimed at the top
flops' mean less 30 ps, as measured before the partitions' clock buffers
and the repairs. The south tap's six SRAMs ended 70 ps before the
partitions' mean leaf arrival, the north tap's 27 ps before it, and the
skew between partition flops and top SRAMs reached 91.2 ps against 100::

    top          sram      24     396.5     417.3     439.0
    skew between partition flops and top flops or SRAMs 91.2 ps (limit 100)

After repair the flow now brings each tap to the partitions' mean less
20 ps (``sram_tap_lead``), by taking BUFx4 steps out of the tap's chain or
adding them. In ``slice-gates-3``, built the same way from the working tree of
commit 1bf2535, the south tap took two steps and all
twelve spine SRAMs landed 24 to 34 ps before the partitions' mean on the
flow's own extraction. ``check-clocks`` now also fails if a tile-bank pin
is clocked after the partitions' mean leaf arrival, which the clock plan
asks and which had only been read off its table before. On the two-level
stand-in of ``make own-checks-selftest`` a heavy net on the tile bank's
write clock fails it::

    PASS  clocks_late_bank: FAULT tile bank u_tile_buffer_bank/wclk clocked at 133.0 ps, after the partitions' mean 113.7 ps

The partition's three SRAMs keep the old scheme. Their pins aim at the
flops' mean, and the second pass measures the buffer, gate and wire.

Before and after
----------------

Figures from ``make report-gates`` and ``make check-flat`` in flat sessions
of both final netlists with sign-off's extraction. Arrivals are late rise
at the SRAM pin. The enable slack is the worst over the group, taken at the
gate's enable in 1.1 and at the SRAM's own enable pin in 1.0. For the tile
banks the read and write enables are given apart. The 1.0 figures come from
the layouts of ``clean-2``, the 1.1 figures from those of ``clean-3``.

Late arrival at the SRAM pins, in ps:

=============== ============== ============== ============== ==============
group           SS, 1.0        SS, 1.1        FF, 1.0        FF, 1.1
=============== ============== ============== ============== ==============
register files  432.3 - 447.0  447.4 - 457.2  254.6 - 263.6  260.8 - 266.8
microcode       447.2 - 448.1  453.6 - 454.7  261.9 - 262.8  262.3 - 263.6
tile banks      401.1 - 420.2  408.6 - 415.1  228.1 - 241.5  234.5 - 238.0
color queue     399.9 - 418.8  406.7 - 414.6  226.9 - 240.2  233.0 - 237.6
=============== ============== ============== ============== ==============

Gate delay, and the delay from the gate's clock input to the SRAM pin
through the pin buffer, in ``clean-3``, in ps:

=============== ============ ============ ============ ============
group           gate, SS     to pin, SS   gate, FF     to pin, FF
=============== ============ ============ ============ ============
register files  26.9 - 28.2  70.2 - 72.1  13.4 - 13.9  37.4 - 38.0
microcode       28.2         72.9         13.8         38.4
tile banks      26.8 - 28.0  69.3 - 72.3  13.3 - 13.8  36.7 - 38.3
color queue     26.7 - 28.1  69.2 - 71.5  13.3 - 13.8  36.7 - 37.6
=============== ============ ============ ============ ============

Worst enable slack, setup at SS and hold at FF, in ps:

============================ ========== ========== ========== ==========
enable                       setup, 1.0 setup, 1.1 hold, 1.0  hold, 1.1
============================ ========== ========== ========== ==========
register files, read         +769.1     +629.6     +31.5      +142.1
register files, write        +829.0     +748.7     +36.1      +142.5
microcode                    +514.1     +424.4     +43.7      +186.9
tile banks, read             +182.7     +261.1     +25.4      +133.3
tile banks, write            +378.2     +267.6     +50.5      +152.7
color queue, read            +455.2     +383.5     +70.4      +166.1
color queue, write           +747.3     +632.1     +61.9      +183.7
============================ ========== ========== ========== ==========

Every enable but the tile-bank reads lost setup, by the gate and pin
buffer and the gate's own setup time of about 70 ps at SS, as the plan
expects, and every hold gained about 100 ps. The tile-bank read enables
gained 78 ps of setup, for a reason we did not trace. The worst tile-bank
write enable starts at ``u_blend_ne/u_port.tile_wr_valid`` and reaches the
gate of ``u_bank_1_high`` through the owner mux, with +267.6 ps at SS::

    Startpoint: u_blend_ne/u_port.tile_wr_valid$_DFF_P_
    Endpoint: u_tile_buffer.u_bank_1_high.u_wr_gate.u_icg
              (rising clock gating-check end-point clocked by clk)
     -70.3 1452.1   library setup time
            267.6   slack (MET)

The tile paths across the channel, from ``make check-flat`` (worst over the
four partitions, in ps):

================================ ========== ==========
figure                           ``clean-2`` ``clean-3``
================================ ========== ==========
tile reads, setup at SS          +300.6     +333.7
tile writes, setup at SS         +276.5     +238.5
tile writes, hold at FF          +98.5      +117.2
flat setup at SS, hold at FF     +33.3, +7.8 +40.4, +7.3
================================ ========== ==========

From ``make check-clocks`` on ``clean-3``, the twelve spine SRAMs sit 23 to
31 ps before the partitions' mean leaf arrival at SS and 16 to 21 ps before
it at FF, on the middle of the early and late arrival. The partitions' own
SRAMs, which the flow aims at their flops' mean, land on average 10 ps
after it at SS and 7 ps after it at FF (``u_blend_ne``: SRAM pins 419.0 to
426.5 ps against a flop mean of 412.9 ps at SS). In ``clean-2`` they
landed 4 ps and 6 ps after it, so the partition's balance moved by about
6 ps at SS.

Not checked
-----------

The gates' enables are timed by sign-off as clock-gating checks, setup at
SS and hold at FF, and the table reads the same checks in a flat session.
Neither judges how the enable behaves between cycles that no bench run
reaches. The gates use the kit's ``ICGx1`` as the RTL instantiates it. A
stronger gate would need no buffer, but it would change the netlist's cell
for the equivalence and simulation checks, so we kept the buffer.
