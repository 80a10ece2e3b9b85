Where the top's cells come from
===============================

The clean rebuild (``slice-final-4``, ``blend-final-5``) placed 29,337 cells
at the top against 14,074 from synthesis, and 141,185 over the slice (four
partitions of 27,962 and the top), where the requirements speak of about
110,000. We counted every cell of both levels at each stage by the step that
added it, found two causes of buffering at the top that no limit asks for,
and took them out. The top now has 19,305 cells and 2,983 um2 of cells
(``slice-cells-6``), the slice 131,153. The partition is unchanged.

The counts come from ``checks/cell_origins.py`` (``make LEVEL=... cell-origins``),
which reads each stage's netlist and sorts cells by the name the adding step
gives them: ``rebuffer``, ``load_slew``, ``max_length``, ``fanout``, ``wire``
and ``remap`` from repair, ``input``/``output`` from port buffering,
``clkbuf``/``clkdelay`` from the clock tree, ``hold`` from hold repair, and
tie cells that synthesis did not make. Repair and hold buffers are further
split by net group. The script walks each buffer's tree back to its driver
and out to its loads, and names the group by the port or partition pin at
either end (``frag_*``, ``rsv_*``, ``kill_*``/``retire_*``, ``tile_rd_data``,
``tile_wr_*``, ``disp_*``/``slot``, ``done_*``, ``scan_*``), or ``scan`` where
every load is a scan or clock-gate test input. A tree between an SRAM and the
crossbar mux has no such pin and counts as internal. The script stops on a
netlist it cannot read, a cell with no LEF and a cell name of no known
origin. ``tests/checks/selftest.sh`` gives it a netlist with a line that is
no Verilog, and it failed there as it should (``FAIL ... cannot read the
statement 'this line is not verilog'``), as it did on a truncated netlist.

Cause and fix
-------------

Crosstalk cures. Unless it is told to aim at sign-off, the router's repair
still buffers nets that run into or over hardened blocks and SRAMs, for sharper
edges, and cuts long wires. The top's logic sits among four partitions and
twelve SRAMs, so after global routing this reached 7,263 of its nets and inserted 7,181 buffers in 7,048 of
them (log lines in ``tools/logs/slice-cells-1.txt``).

At placement the same cures found 194 nets and 795 long wires, and setup
repair's buffering row added 3,383 buffers after sizing alone had reached
+53 ps (1,304 with the cures off). Sign-off times without crosstalk and
judges slew, capacitance, fanout, setup and hold, and these all keep their
own margins in repair. ``tools/repair_settings.tcl`` turns the cures off at
placement, and the database keeps that for the later stages. With them off,
repair at global route inserted no buffer, and placement repair still found
and mended its 1,042 slew and 54 capacitance violations.

Hold padding past the margin. Hold repair on the global routes also pads
ends that already meet ``hold_margin`` (5 ps at the top). In
``slice-cells-2`` it found 51 ends under the margin, inserted 979 buffers
and left the worst at +12.0 ps. The top now sets ``hold_repair_missed_only``
in its routing settings, and the hook gives hold repair
``-hold_missed_only``, so it pads only the ends under the margin: 58
buffers, worst +5.3 ps (``slice-cells-3``).

Two margins had held by chance in clean-1, and both showed once the layout
changed:

* With less hold padding, the top's paths from the partitions' ``done_*``
  outputs to its done registers missed the partitions' -20 ps ``-min``
  budget by up to 2.3 ps (``slice-cells-4``, ``check-budgets`` at FF). They
  had met it only through the padding, since ``flow/block_budgets.tcl``
  gave the top's repair the ``-max`` budgets alone. It now also turns each
  ``-min`` budget into a ``set_min_delay`` on the partition pin, tightened
  by the same 10 ps for the estimate of the mean, and only where that asks
  more than the pin's own hold check (``partition budgets: 1907
  constraints`` after the tree, from 956). The ``done_*`` margins came back
  at 38 to 46 ps.
* Sign-off of ``slice-cells-5`` failed its slew check on 87 scan enables::

      fail slew/func/SS: 87 pins over; worst u_ingress.stage_pixels[221]$_DFF_P_/SE 0.3614 ns (at most 0.32)

  Both modes hold ``scan_en`` constant, and the flow's timer gives a
  constant net no slew, so repair never sees its tree. Placement had left
  an ``INVx4`` on those 20 loads, and the sizing after the tree took it to
  ``INVx1``. We tried one more design-rule repair in the route stage with
  the case on ``scan_en`` lifted (``slice-cells-6``). It sized four drivers
  and added four buffers, and the worst scan enable at global route read
  237 ps. The same pass in the partition added one buffer and resized two
  cells (``blend-cells-3``), so it would stay off there, where the scan
  enables read 243 ps at most.

Left as they are
----------------

* Setup repair's buffering row at placement still adds about 1,300
  ``rebuffer`` cells while the worst slack stays (+76.1 to +74.0 ps in
  ``slice-cells-2``), and ``-skip_buffering`` does not stop it (1,313 in
  ``slice-cells-2c``). Taking the 194 of them that are plain buffers out of
  that placement by hand left 342 pins over their slew limit (none before),
  the worst at 544 ps against 320. The row buffers for slew behind cells that
  sizing made smaller, so it stays.
* 767 ``TIEHIx1`` cells, one for each write-mask pin of the twelve top SRAMs
  (33.5 um2). The SRAM wrappers tie the masks high, and the RTL is frozen.
* 620 port buffers, which sign-off's electrical check asks for at every port
  that switches.
* The clock tree (381 cells), and the 379 ``fanout`` buffers from the
  24-load limit that the tree stage sets against the slew that sign-off read
  on a 51-load net.
* The partition. The crosstalk cures never fire there (none of its logs reports
  them, and ``blend-cells-1`` placed it with them off to the same
  netlist). Rebuilt with the new settings it came out with the same
  netlists, DEF, SPEF, LEF and Liberty, byte for byte (only the GDS time
  stamps differ). ``-hold_missed_only`` would take its route-stage hold
  buffers from 431 to 47 (``blend-cells-2``), about 1,540 cells over the
  slice, but it changes the partition, which then needs its own sign-off.
* Hold repair after the clock tree (``flow/cts.tcl``, changed elsewhere)
  pads past the margin in the same way. In ``slice-cells-3b`` a copy of that
  script with ``-hold_missed_only`` took its 439 hold buffers to 255 and the
  top to 18,912 cells at global route, before the ``-min`` budgets were
  added. The line is the tree stage's ``repair_timing -hold -hold_margin
  $hold_margin -max_buffer_percent $hold_buffer_percent``, which would take
  ``{*}$hold_repair_options`` after sourcing
  ``$::env(REPAIR_SETTINGS_SCRIPT)``, with the Makefile passing that
  variable to the tree stage and adding the hook to its stamp. The tree
  stage's setup repair is also the sizing that weakened the ``scan_en``
  tree.

Breakdown by stage
------------------

Top, ``slice-final-4`` (clean-1), cells and cell area. Macros, taps,
boundary cells and fill are left out.

===================== ====== ========= ============ ====== ====== ====== ======
cells                  synth floorplan global_place  place    cts  route  final
===================== ====== ========= ============ ====== ====== ====== ======
synthesized           14,074    14,074       14,068 13,921 13,921 13,921 13,921
ties added                 0         0            0    767    767    767    767
clock tree                 0         0            0      0    384    384    384
hold buffers               0         0            0      0    823  1,971  1,971
port buffers               0         0            0    620    620    620    620
scan-out buffers           0         0            6      3      2      2      2
repair rebuffer            0         0            0  3,371  2,671  2,671  2,671
repair load_slew           0         0            0  1,764  1,442  8,586  8,586
repair max_length          0         0            0    108     65     88     88
repair fanout              0         0            0      0    167    167    167
repair wire                0         0            0      0      0     14     14
rebuilt logic (remap)      0         0            0    146    146    146    146
cells                 14,074    14,074       14,074 20,700 21,008 29,337 29,337
===================== ====== ========= ============ ====== ====== ====== ======

===================== ======= ========= ============ ======= ======= ======= =======
area (um2)              synth floorplan global_place   place     cts   route   final
===================== ======= ========= ============ ======= ======= ======= =======
synthesized           2,234.0   2,523.8      2,523.4 2,554.6 2,535.1 2,522.7 2,522.7
ties added                  0         0            0    33.5    33.5    33.5    33.5
clock tree                  0         0            0       0    75.2    75.2    75.2
hold buffers                0         0            0       0    62.9   152.4   152.4
port buffers                0         0            0    58.2    53.4    50.2    50.2
scan-out buffers            0         0          0.4     0.2     0.2     0.2     0.2
repair rebuffer             0         0            0   317.9   232.7   223.9   223.9
repair load_slew            0         0            0   189.2   138.2   711.5   711.5
repair max_length           0         0            0    10.3     5.8     7.7     7.7
repair fanout               0         0            0       0    13.4    12.9    12.9
repair wire                 0         0            0       0       0     1.1     1.1
rebuilt logic (remap)       0         0            0    20.0    20.1    19.8    19.8
cell area             2,234.0   2,523.8      2,523.8 3,184.0 3,170.5 3,811.2 3,811.2
===================== ======= ========= ============ ======= ======= ======= =======

Top, ``slice-cells-6``.

===================== ====== ========= ============ ====== ====== ====== ======
cells                  synth floorplan global_place  place    cts  route  final
===================== ====== ========= ============ ====== ====== ====== ======
synthesized           14,074    14,074       14,068 13,995 13,976 13,951 13,951
ties added                 0         0            0    767    767    767    767
clock tree                 0         0            0      0    381    381    381
hold buffers               0         0            0      0    481    605    605
port buffers               0         0            0    620    620    620    620
scan-out buffers           0         0            6      1      1      1      1
repair rebuffer            0         0            0  1,291  1,291  1,546  1,546
repair load_slew           0         0            0    973    973    958    958
repair fanout              0         0            0      0    410    379    379
rebuilt logic (remap)      0         0            0     72     88     97     97
cells                 14,074    14,074       14,074 17,719 18,988 19,305 19,305
===================== ====== ========= ============ ====== ====== ====== ======

===================== ======= ========= ============ ======= ======= ======= =======
area (um2)              synth floorplan global_place   place     cts   route   final
===================== ======= ========= ============ ======= ======= ======= =======
synthesized           2,234.0   2,523.8      2,523.4 2,542.7 2,538.0 2,541.3 2,541.3
ties added                  0         0            0    33.5    33.5    33.5    33.5
clock tree                  0         0            0       0    74.2    74.2    74.2
hold buffers                0         0            0       0    38.0    47.6    47.6
port buffers                0         0            0    58.9    58.8    58.8    58.8
scan-out buffers            0         0          0.4     0.1     0.1     0.1     0.1
repair rebuffer             0         0            0    78.3    76.6    97.0    97.0
repair load_slew            0         0            0   105.5    94.8    90.5    90.5
repair fanout               0         0            0       0    32.7    29.6    29.6
rebuilt logic (remap)       0         0            0     8.3    10.1    10.9    10.9
cell area             2,234.0   2,523.8      2,523.8 2,827.3 2,957.0 2,983.4 2,983.4
===================== ======= ========= ============ ======= ======= ======= =======

The synthesized area grows at the floorplan because every flop becomes a
scan flop there. Both runs have 275 taps and 3,536 boundary cells from the
floorplan on, besides the 12 SRAMs and 4 partitions.

Repair buffers (``rebuffer``, ``load_slew``, ``max_length``, ``fanout``,
``wire``) and hold buffers of the top by net group, in cells, with the area
at final in um2:

===================== ======= ======= ======== ======= ======= ========
group                 clean-1 clean-1 clean-1  cells-6 cells-6 cells-6
                      place   final   um2      place   final   um2
===================== ======= ======= ======== ======= ======= ========
fragment input            651   1,068    106.6     422     422     35.2
resolve output            334     840     82.7     104     100      6.3
tile reads                309     646     49.6      52      53      4.6
tile writes               449     817     63.4     266     269     14.6
dispatch, slot              9     192     14.7       2      32      2.7
kill and retire             6       6      0.8       4       3      0.2
done                        0       6      0.5       0       0        0
reset                       3       5      0.4       0       0        0
scan                      357     799     65.2     233     378     29.1
internal                3,125   7,147    573.3   1,180   1,625    123.6
hold, scan                  0   1,215                0     198
hold, fragment input        0     105                0     130
hold, kill and retire       0      72                0      63
hold, done                  0      74                0      85
hold, reset                 0       1                0       2
hold, internal              0     504                0     127
===================== ======= ======= ======== ======= ======= ========

Partition, ``blend-final-5``, the same before and after.

===================== ====== ========= ============ ====== ====== ====== ======
cells                  synth floorplan global_place  place    cts  route  final
===================== ====== ========= ============ ====== ====== ====== ======
synthesized           24,503    24,503       24,414 24,021 23,982 23,976 23,976
ties added                 0         0            0    127    127    127    127
clock tree                 0         0            0      0    353    353    353
hold buffers               0         0            0      0    773  1,212  1,212
port buffers               0         0            0    243    243    243    243
scan-out buffers           0         0            4      4      3      3      3
repair rebuffer            0         0        1,413  1,403  1,425  1,460  1,460
repair fanout              0         0            0      0    129    129    129
rebuilt logic (remap)      0         0            0    462    459    459    459
cells                 24,503    24,503       25,831 26,260 27,494 27,962 27,962
===================== ====== ========= ============ ====== ====== ====== ======

===================== ======= ========= ============ ======= ======= ======= =======
area (um2)              synth floorplan global_place   place     cts   route   final
===================== ======= ========= ============ ======= ======= ======= =======
synthesized           3,370.4   3,686.4      3,693.1 3,653.5 3,648.1 3,648.5 3,648.5
ties added                  0         0            0     5.6     5.6     5.6     5.6
clock tree                  0         0            0       0    67.0    67.0    67.0
hold buffers                0         0            0       0    61.8    98.4    98.4
port buffers                0         0            0    23.6    23.6    23.9    23.9
scan-out buffers            0         0          0.3     0.5     0.3     0.3     0.3
repair rebuffer             0         0        105.4   107.8    94.0    96.7    96.7
repair fanout               0         0            0       0    11.8    11.9    11.9
rebuilt logic (remap)       0         0            0    48.8    48.5    48.5    48.5
cell area             3,370.4   3,686.4      3,798.8 3,839.7 3,960.6 4,000.8 4,000.8
===================== ======= ========= ============ ======= ======= ======= =======

The partition's ``rebuffer`` cells come from its timing-driven global
placement. Of its repair buffers 290 are on scan nets and 1,298 are
internal, since every port but the tile paths has a register by the pin.
Its hold buffers at final are 486 on scan nets, 207 on dispatch, 180 on tile
writes, 138 on tile reads, 199 internal and 2 on reset. It has 484 taps and
886 boundary cells.

Trials at global route
----------------------

Each trial ran the route stage's script up to the end of repair on global
routes, with estimates from the global routes. Setup is the worst over SS and
FF (it binds at SS), hold the worst at FF. No trial had a slew, capacitance
or fanout violator by the flow's timer. Overflow is the tracks over the
adjusted capacity after repair, and every edge still had free tracks.

============== ======================================== ====== ======== ====== ====== ============
run            settings                                 cells  area um2 setup  hold   overflow
============== ======================================== ====== ======== ====== ====== ============
slice-cells-1  clean-1 as it was                        29,337  3,811.2 +26.1  +5.3   1,046 on 818
slice-cells-2  crosstalk cures off                      19,918  3,022.8 +18.1  +12.0  499 on 482
slice-cells-2b as 2, and ``-block_copies 0``            19,918  3,022.8 +18.1  +12.0  499 on 482
slice-cells-2d as 2, setup repair ``-few_cells``        19,909  3,017.9 +15.6  +12.0  500 on 485
slice-cells-3  as 2, hold repair of missed ends alone   18,997  2,961.4 +18.4  +5.3   456 on 443
slice-cells-3b as 3, and the same after the tree        18,912  2,949.6 +16.7  +5.3   630 on 608
slice-cells-5  as 3, with the ``-min`` budgets          19,301  2,983.1 +43.3  +4.1   743 on 709
slice-cells-6  as 5, with the ``scan_en`` repair        19,305  2,983.4 +43.3  +4.1   709 on 676
============== ======================================== ====== ======== ====== ====== ============

``-block_copies 0`` changed nothing and ``-few_cells`` only sizing, so
neither was kept. From ``slice-cells-5`` on, hold repair ends at +5.4 ps,
and the reroute after it leaves the input path from ``rsv_ready`` at +4.1 ps
on the global routes (+5.8 ps after extraction).

Routed
------

Each run is ``make LEVEL=rop_slice THREADS=4 finish`` in the working tree:
``slice-cells-4`` at commit 2fc3750, ``slice-cells-5`` with the ``-min``
budgets of commit 4064a5a, and ``slice-cells-6`` with the scan enable repair
as well, which was tried in a working copy and did not land (see the end of
this record). Each rebuilt the partition first, since its
stage scripts had changed, and then the top from its floorplan. The own
checks ran on the flow's extracted SPEF of both levels, and the clean-1
column was measured again the same way.

================================= ================ ================ ================ ================
figure                            clean-1          slice-cells-4    slice-cells-5    slice-cells-6
================================= ================ ================ ================ ================
top cells                         29,337           18,997           19,301           19,305
top cell area                     3,811.2 um2      2,961.4 um2      2,983.1 um2      2,983.4 um2
hold buffers                      1,971 (4.00%)    506 (1.35%)      605 (1.60%)      605 (1.60%)
top SLVT share                    11.6%            0.2%             1.0%             1.0%
slice cells                       141,185          130,845          131,149          131,153
wire length (sign-off)            410,271 um       363,785 um       364,170 um       363,720 um
setup at SS, flow's extraction    +81.7 ps         +57.3 ps         +101.0 ps        +97.0 ps
hold at FF, flow's extraction     +9.5 ps          +7.2 ps          +6.1 ps          +6.1 ps
router violations                 0                0                0                0
flat setup / hold                 +25.8 / +8.6 ps  +25.8 / +7.2 ps  +25.8 / +6.1 ps  +25.8 / +6.1 ps
partition budgets                 pass             fail at FF       pass             pass
flat skew at SS                   84.0 ps          95.1 ps (*)      99.0 ps          99.5 ps
insertion at SS                   473.7 ps         479.1 ps         474.0 ps         474.5 ps
sign-off setup / hold             +103.0 / +8.2 ps +103.8 / +6.4 ps +114.1 / +5.8 ps +106.7 / +5.8 ps
sign-off electrical               pass             pass             fail, 87 pins    pass
================================= ================ ================ ================ ================

The skew marked (*) was measured on sign-off's SPEF of the top, where
``slice-cells-6`` reads 98.1 ps.

The worst flat setup path lies inside ``u_blend_se`` and does not move.
Flat skew is the latest partition flop against the earliest top SRAM
(442.0 against 342.5 ps in ``slice-cells-6``). The tree stage puts one
``BUFx4`` before each partition's clock pin in every run, and here the
partitions' flops came out 3 ps after the top's mean where they were 5 ps
before it in clean-1.

Sign-off ran with ``--only`` on each routed top in a folder of its own, on
``slice-cells-4`` for timing, placement and routing, and on
``slice-cells-5`` and ``slice-cells-6`` also for structure, equivalence,
LVS and DRC. On ``slice-cells-6``::

    PASS  structure    6 of 6 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 316 s
    PASS  routing      5 of 5 items passed, 384 s
    PASS  electrical   13 of 13 items passed, 482 s
    PASS  slack        36 of 36 items passed, 484 s
    PASS  lvs          7 of 7 items passed, 571 s
    PASS  drc          3 of 3 items passed, 2706 s
            note: the deck ran on 111 of the die's 551 windows; --seed draws others
    figures: ... cell_area_um2=2983.4 wire_length_um=3.6372e+05 period_ns=1.25 setup_slack_ns=0.10666 hold_slack_ns=0.00581
    SIGNOFF PARTIAL rop_slice (not signed off): 14 passed; not applicable: antenna; not run: lock, design, ...

Not checked
-----------

Crosstalk is not analysed in the flow or in sign-off, and the cures that
were taken out were the router's only guard against it. How much they were
worth is not known. No full sign-off run was made on the new top: bench,
gate-level simulation, power, drop, the clock hand-off table and the other
checks outside the partial runs wait for the next ``make signoff``. The DRC
deck ran on the 111 windows that sign-off draws of the die's 551. Flat skew
at SS is now 0.5 ps under its 100 ps limit, which leaves the next change of
the tree no room. The flow's own timer still gives no slew on constant nets
outside the two places where the case on ``scan_en`` is lifted.

What the closing run keeps
--------------------------

The closing flow takes the crosstalk cures off, pads hold after global
routing only at ends under the margin, and gives the top's repair each
``-min`` budget as a path constraint. The scan enable repair of
``slice-cells-6`` did not land: on the closing layout sign-off's slew check
passes on the ``scan_en`` tree as it is (``clean-2``, electrical 13 of 13).

Two later changes raised the top's count again. The spine SRAMs hang on
clock taps (``runs/slice-clock-1.rst``), and the top's hold margin went from
5 to 20 ps, because with padding only under the margin the input ports came
out of extraction at +1.2 ps in sign-off and -1.0 ps in flat timing
(``clean-2a``). Hold repair after the clock tree pads every end to that
margin, so the top's hold buffers rose from 605 to 2,698.

=============================== ================== =================== ==================
figure                          ``clean-1``        ``slice-cells-6``   ``clean-2``
=============================== ================== =================== ==================
top cells                       29,337             19,305              21,581
top cell area                   3,811.2 um2        2,983.4 um2         3,148.5 um2
hold buffers                    1,971              605                 2,698
hold buffers, share of area     4.00%              1.60%               6.72%
slice cells                     141,185            131,153             133,429
sign-off setup, top             +103.0 ps          +106.7 ps           +65.7 ps
sign-off hold, top              +8.2 ps            +5.8 ps             +14.8 ps
=============================== ================== =================== ==================

Hold repair after the tree could pad only the ends under the margin too,
which ``slice-cells-3b`` showed to save about 180 buffers at a 5 ps margin.
That was left for a later layout.
