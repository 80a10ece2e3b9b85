What the sign-off rests on and leaves out
=========================================

Release 2.0 of the slice is signed off at 1.111 ns. In its closing run
``clean-8`` (``runs/clean-8.rst``), a build of both levels from a clean
checkout of commit 095de30, sign-off gave SIGNOFF PASS for ``rop_blend``
(28 checks) and ``rop_slice`` (29 checks), and every own check passed.
``signoff/pending`` holds no entry. That verdict stands on models that are
only estimates at some points, on checks that sample the layout, and on
margins that are thin in a few places. This note collects those points for
release 2.0, with the run that measured each figure. Run names are those of
``runs/runs.csv``.

The compact outline of release 2.1 (``rop_blend_compact`` and
``rop_slice_compact``) is signed off in ``clean-9`` with the same flow and
the same checks, and every point below holds for it as well. Its own
points are under Compact outline.

Models and estimates
--------------------

The kit's SRAMs have a typical-only timing view, which serves every corner
with a 10% derate. Every timing figure on a path through an SRAM is
therefore an estimate. The tile paths between the spine's banks and the
partitions are the most exposed.

Sign-off counts each SRAM's power as what its Liberty view gives at the
workload's activity plus the locked macro power, which is the requirements'
figure scaled to 900 MHz (2.025 mW for a 128x64, 1.35 mW for a 64x64 and
1.6875 mW for the 256x64). Both parts are in the power and drop figures, so
those are estimates too. Of the spine SRAMs' 54.5 mW in ``clean-8``,
32.6 mW comes from the Liberty views, 21.6 mW is locked macro power and
0.3 mW is their clock gates and pin buffers (``make check-power-groups`` on
the reports of ``clean-8``). The power saved by release 1.1 rests on the
Liberty views charging almost all of an SRAM's internal power to its clock
pins.

The drop figures also assume the chip's bumps exactly as the integration
notes give them (*Maroua-ROP integration notes*, section Bump map). A chip
that builds fewer or other pads does not get the measured drop.

Setup margins
-------------

The two levels close setup at SS with little to spare (``clean-8``):

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - level
     - setup at SS
     - worst path
   * - partition
     - +6.6 ps
     - ``tile_rd_data[42]``, a port path behind three hold buffers
   * - top
     - +14.4 ps
     - ``kill_tag[4]``, a kill input that the hold trim left alone

The kill inputs are captured by registers in the west strip beside their
pins. Their clock arrives 74 ps before the reference register's at SS and
24 ps after it at FF. Hold repair, working on the estimated tree, padded
these inputs about 18 ps past the 20 ps input margin. The finish stage
therefore takes one hold buffer back from 15 of the 23 kill inputs on the
extracted wires (``flow/hold_trim.tcl``), keeping 25 ps of hold at FF. On
the routed top of ``clean-7`` the trim (run ``trim-1``) moved the flow's
worst setup from +8.2 to +19.7 ps. In ``clean-7``, the first closing run at
1.111 ns and without the trim, the top read +2.9 ps on ``kill_tag[3]``.

The kill inputs' setup also depends on which register the budget counts
from. Budgets count from the register whose clock arrives nearest the mean.
Sign-off chose ``u_dispatch.g_partition[0].pixel_data[22]`` at SS on its own
extraction. On the flow's extraction, which the hand-off SPEF and models
come from, that register is ``u_kill_table.g_entry[5].entry_mask[9]``,
9.6 ps later at SS than the one that the flow's own final report took.
The kill inputs read as follows at SS. The sign-off column counts from
sign-off's register, and the others from the hand-off's:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - port
     - sign-off (``clean-8``)
     - flat (``handoff-9``)
     - model (``handoff-9``)
     - flat (``handoff-8``)
   * - ``kill_tag``
     - +14.4 ps
     - +10.2 ps
     - +10.6 ps
     - -1.3 ps
   * - ``kill_mask``
     -
     - +12.4 ps
     -
     -
   * - ``kill_valid``
     -
     - +16.2 ps
     -
     -

``handoff-9`` read the ``clean-8`` layouts, and ``handoff-8`` the
``clean-7`` layouts before the trim. An empty cell was not recorded. Hold
on these inputs is +30.3 to +31.0 ps at FF (``handoff-9``). ``make
handoff-check`` compares the model with flat timing and does not judge the
sign of the slack, so a negative reading such as that of ``handoff-8`` does
not fail it.

The 227 ps SRAM input limit is set on the whole design, because the timer
takes no transition limit for one pin. Every standard-cell net is held to
it as well, at a cost in repair buffers (``clean-5``,
``runs/clean-5.rst``). The hand-off SDC carries the same line, so a
chip-level timer applies it to the nets that it times into the slice's pins.

Coupling
--------

Neither the flow nor sign-off times coupling delay, and the router's
crosstalk repair is off (*Maroua-ROP design review*, row D9). ``make
check-coupling`` bounds it on the flat slice. It drops every coupling
capacitance for hold at FF and fails when any endpoint is under 0. The
top's hold repair keeps a 20 ps margin on the paths into and out of the
ingress registers and on the color queues' write data for this
(``flow/coupling_hold.tcl``). The bound's lines from ``clean-8`` (index row
``coupling-5``)::

    COUPLING BOUND func SS setup: nominal 28.9 ps, factor 2 -22.6 ps, late 2 and early 0 -76.8 ps
    COUPLING BOUND func FF hold: nominal 7.4 ps, factor 0 3.8 ps, late 2 and early 0 -55.7 ps
    COUPLING HOLD PASS (at least 0 at every endpoint at FF)

Hold with the coupling left out is +3.8 ps in both modes, against +7.4 ps
nominal, and that is the only part of the bound that is a gate. The setup
bound, every coupling capacitance counted twice at SS, is an analysis, not
a gate, and it is under 0. Its worst paths in ``clean-8`` are:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - path
     - nominal
     - factor 2
   * - a partition's tile write into a tile bank
       (``u_blend_nw/u_port.tile_wr_data[19]`` to ``u_bank_3_high``)
     - +179.7 ps
     - -22.6 ps
   * - resolve output ``rsv_data[243]``
     - +109.1 ps
     - -15.7 ps
   * - resolve output ``rsv_data[46]``
     - +118.6 ps
     - -12.5 ps
   * - the partitions' operand staging
     - not recorded
     - -10.1 ps

The two resolve outputs were not among the ten worst of ``clean-7``,
although their routes are unchanged. ``runs/coupling-trace-1.rst`` traces
it to the reference register of the budgets, the clock pin nearest the mean
arrival of all 21,581 sinks. The hold trim took 0.0127 fF off one clock
leaf of the kill registers, and the choice passed from
``u_kill_table.kill_tag_q[1]`` to ``u_blend_se/stage2_e[25]``, which shares
less of the tree with the resolve registers and gets less clock pessimism
back. With the reference held, each layout gives the other's ten worst
paths exactly (``trace-coupling-8-ref7``, ``trace-coupling-7-ref8``), so
the bound follows the layout on the paths themselves, and a comparison of
two layouts must hold the reference register. The kill
inputs read +28.9 ps nominal and +33.3 ps at factor 2 flat. The record of
``clean-7`` (``runs/clean-7.rst``) names the kill inputs and the partition's
tile reads as the setup bound's worst paths. They were its worst nominal
paths, and ``runs/clean-8.rst`` corrects this.

The bound has limits of its own. It leaves out coupling between a
partition's wires and the top's wires over it, which neither level's
extraction holds, so the hold bound covers coupling inside each level only.
It has no timing windows. The 40 ps setup uncertainty is the only allowance
for coupling in every setup figure of the release.

Layout checks
-------------

Sign-off's DRC samples windows of the die. Each draw checks 36 of the
partition's 108 windows and 111 of the top's 551. Six draws passed on each
final layout of 2.0, seed 0 in ``clean-8`` and seeds 1 to 5 after it
(``blend-drc-13`` to ``blend-drc-17``, ``slice-drc-13`` to
``slice-drc-17``), as on the ``clean-7`` layouts before the trim
(``blend-drc-8`` to ``blend-drc-12``, ``slice-drc-8`` to ``slice-drc-12``).
Draws may overlap, so parts of each die are still unchecked. In
``clean-8``, 21,596 markers in the partition lie in 10 rules that stock
blocks break too, and 179,729 at the top in 13 such rules. These are not
judged.

Sign-off reports the antenna check as not applicable, because the kit has
no antenna rules. The router's own antenna check runs after detailed
routing with no rules to apply, and neither hand-off LEF has antenna values.

Sign-off does not list the spares. Its structure check finds no constant
output, unread input or undriven net among them, and it fails an
``[[allow]]`` entry that matches no finding, so the configurations name
``spare_c*`` in a comment and relax nothing. The floorplan check holds
their ties and open outputs.

The slice holds 141,648 placed cells against the requirements' "about
110,000", which count the synthesized logic alone (114,761 in ``clean-8``).

Function and equivalence
------------------------

The final netlists were proved equal to the synthesized ones at both levels
with ``scan_en`` at 0 (``clean-8``). The check of the final netlist against
the RTL is a proof at the top. In the partition it proves all but 22 of
13,499 compare points. Those 22, all in the FMA's partial products, rest on
random runs of 20,000 cycles (``clean-8``).

One fault of the mask logic, a copy that compares only two index bits
(``copy_index_two_bits``), passes every vector folder of the locked bench
except ``state_index``. That folder sends state words to indexes 4 to 14
and catches a two-bit decoder at either level (``index-1``,
``runs/index-1.rst``). The unit bench ``make unit-mask`` catches it too.
Two more faults (``copy_format_reset_lost`` and ``copy_late_13_reset``) are
not seen at the ports, for the reasons written in ``runs/verif13-1.rst``
(``verif13-1``).

Mutants
~~~~~~~

The default draws catch all 30 of the partition's mutants and 20 of 20
control mutants, and at the top 27 of 30 and 20 of 20 (``clean-8``). The
three top survivors are those of release 1.0 (``runs/signoff-bench-3.rst``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - survivor
     - why no port sees it
   * - FMA sticky bit 3 stuck at 0
     - The sticky bit changes only if bit 3 is the only one of bits 24:0
       set, and a bounded check of two lanes finds no input that shows it
       (``formal-survivors-3``).
   * - microcode write data bit 51 stuck at 0
     - A legal microcode word has bit 51 at 0, and the SRAM's read bit 51
       drives nothing.
   * - extra queue reads
     - The stale data reaches only dispatch registers whose ``disp_valid``
       is 0. This rests on simulation alone, in the twelve bench runs of
       ``signoff-bench-3``.

These analyses were made on the RTL of release 1.0 and were not repeated.
The default draw on the 2.0 RTL leaves the same three survivors (numbers 5,
6 and 20, as in ``mutants-3``) in ``slice-default-1``
(``runs/mutants-4.rst``). A fourth mutant,
``retired_tag[4]`` inverted while held, was proved equivalent in ``clean-2``
and again in ``clean-3`` by induction (``formal-survivors-3``). Sign-off
counts it as a survivor when its proof does not finish in about a minute,
so the top's score can move by one between runs of the same design.

The second draws (``--seed 2``) on the 2.0 RTL leave four survivors, none
proved equivalent and none with a test (``runs/mutants-4.rst``):

.. list-table::
   :header-rows: 1
   :widths: 15 30 15 40

   * - level
     - caught
     - survivors
     - what they change
   * - top
     - 29 of 30, 20 of 20 (``slice-seed2-1``)
     - 27
     - which eligible thread of the second partition issues first
   * - partition
     - 28 of 30, 19 of 20 (``blend-seed2-1``)
     - 14 and 92
     - when a replayed thread may fetch again
   * - partition
     - (same draw)
     - 23
     - a free thread's source word, which nothing reads

The interface leaves the issue order free when a partition holds more than
one quad. Exact credit edges in every partition (quads sent in pairs and
fours) do not separate mutant 27 from the RTL, so no test was added and it
stays a survivor.

``runs/mutants-5.rst`` took the four again. The specification fixes none of
the behaviour they change, so no test from it can kill them. A bench that
runs the partition beside a patched copy on the same random stream tells
each of them apart at the partition's ports: 27 on ordinary quads, 14 only
with one-pixel quads, 92 with quads of fewer than four pixels and 23 when a
state word arrives while quads are in flight (``pair-*-1``). The top never
sends 14, 23 or 92 those streams. Equivalence runs at the partition's ports
gave no answer for 14, 23 and 92 within their budgets (``mutequiv-*-1``),
so all four stay survivors.

Bench coverage
~~~~~~~~~~~~~~

Two limits of the bench were recorded on release 1.0 in
``signoff-bench-3`` (``runs/signoff-bench-3.rst``). The bench sees an
isolated quad only through ``retire_credit``, so it checks pixel 3's write
edge and not those of pixels 0 to 2. Isolated quads always go to
``u_blend_sw``, the lowest free partition, so a scheduling fault in one of
the other three copies is seen only through the rate runs. Exact credit edges in the second to fourth
partitions are checked only by scratch runs (``pairs_2``, ``pairs_4``),
which pass on the 2.0 RTL but are not part of the locked bench
(``runs/mutants-4.rst``).

The Murphi models of the tag protocol and the dispatcher leave out parts of
the design, which ``model/murphi/README.rst`` lists for each model.

Scan
----

``scan_en`` is built as a designed tree with its slew held to 80 ps on the
flow's estimate (``slice-scan-1``, ``runs/slice-scan-1.rst``). Both modes
hold it constant, so no check times the switch between shift and capture.

Hand-off read-back
------------------

In ``handoff-9`` the check timed the SS and FF models against both levels
flat, in both modes, and every port read back within 2.1 ps of flat timing.
The hand-off SDC writes each budget as a number counted from the reference
register's arrival. Those numbers are exact for setup at SS and hold at FF.
At the other corner the arrival differs by about 160 to 190 ps, so setup at
FF and hold at SS must come from the Liberty models. Outputs also come out
tighter than against the reference register, because a number cannot carry
the clock reconvergence credit: up to 32.9 ps at SS and 25.9 ps at FF, both
on ``scan_out[5]`` (``handoff-9``).

The read-back did not cover the TT models, the partition's own models
against flat timing, setup at FF or hold at SS with the hand-off SDC, or
the slice's internal paths, which no port model holds (``make check-flat``
times those). It ran no DRC or LVS of its own, and the views were read in
no timer other than the router's. The LEF is compared with the record of
1.4's abstract with its obstructions as the hand-off rewrites them, so the
raw abstract's own obstructions are not compared.

Release 1.4
-----------

Release 1.4 stays the signed-off 800 MHz grade, and its metal fix carries
points of its own (``clean-6``, ``runs/clean-6.rst``). The fix leaves a dead
stub of M4 to M6 on the inverse of ``clear_valid``. The router's own check
counts 16 dead ends on it and 9 points where a tap meets its net's old
wire, which sign-off's routing check does not count. No DRC draw was aimed
at the fix's window. The fix costs the tile banks' mask paths 85.9 ps at SS
on the flow's extraction (+160.6 to +74.7 ps). The coupling bound on the
fixed slice read -12.9 ps for setup and -16.3 ps for hold (``coupling-2``).
Rebuilt from ea9c41d itself, the fix's configuration fails sign-off's
record check alone, since the record of ``clean-6`` was committed after
that commit (``r14-rebuild-1``). Rebuilt from 6d19b0d, the last commit of
1.4, all three configurations pass (``r14-rebuild-2``).

.. figure:: images/rop_slice_metal_fix.png

   M1 to M4 of the 1.4 fix's window: metal added by the fix in red, removed
   in blue.

Compact outline
---------------

The compact part keeps 2.0's models, checks and limits, so the points above
hold for it too. Its own figures are in ``runs/clean-9.rst``, and these are
the places where it is thinner than 2.0:

* Setup at the top is +9.2 ps on ``kill_tag[5]``, one of the kill inputs
  that the hold trim leaves alone, and +5.6 ps flat against the hand-off's
  numbers (``handoff21-1``).
* The worst insertion delay is 554.3 ps at SS against the 600 ps limit,
  about 60 ps more than 2.0's, and the cause was not traced.
* Hold with the coupling left out is +2.0 ps (2.0: +3.8 ps), and the setup
  bound is -54.8 ps (2.0: -22.6 ps). Neither was traced path by path.
* The partition keeps 2.0's port budgets. They were derived from the top's
  wires in 2.0, which are shorter in the compact top, and the budget check
  passes on them, but they were not derived again.
* The hold trim on the partition's port inputs was not applied, since the
  compact partition closed with +29.9 ps of setup.
* The congestion map of the compact top was not drawn: OpenROAD's global
  router had not finished on it after 40 minutes, and the router that the
  flow uses draws no picture. Its figures come from ``make congestion``
  (``trial21-1``). The partition's map is in
  ``doc/images/congestion_rop_blend_compact.png``.
* The partition's drop, 0.112%, is below 2.0's 0.14% although its current
  density is higher. The sign-off drop is fed at the partition's supply
  pins, and the compact partition's straps are shorter. This was not
  checked further.

Not run
-------

In ``clean-8`` sign-off marked these checks as not applicable at both
levels: ``frozen``, ``antenna``, ``rebuilt``, ``faults`` and ``record``,
and ``levels`` in the partition. The configurations freeze nothing and list
no rebuilt view or planted fault, and ``antenna`` is covered under Layout
checks. The closing run writes the record without comparing it, and the
release runs ``blend-release-8`` and ``slice-release-8`` compared their
figures with it. The setup coupling bound is reported and not gated.
