Maroua-ROP design review
========================

The plan was reviewed before any design work by reviewers who had no part in
it and worked concrete cases through it (rows R1 to R11). A second review
added five cases at the ports (P1 to P5). Rows D1 to D3 came up while the
cases of the plan were worked again for the specification, and they stay
open until the run named in the row has been made. Rows D4 and D5 came from
the first flat runs of the two routed levels, and rows D6 to D9 from the
closing runs and the hand-off. Rows G1 and G2 came from the review of the
plan's change for release 1.1, the SRAM clock gating, and rows D10 to D13
from the runs of that release up to its closing run (``clean-3``). Rows E1
and E2 came from the review of the release 1.2 ECO, and rows D14 to D17
from its runs. Rows S1 to S4 came from the review of the plan for release
1.3, the base-layer re-spin, and rows M1 to M5 from the review of the plan
for release 1.4, the masked clear made in metal alone. Rows F1 to F6 came
from the review of the plan for release 2.0, the 900 MHz grade, and rows
C1 to C4 from the review of the plan for release 2.1, the compact outline.
Bench
runs are named by their plusargs. A test or run that does not exist yet is
marked so.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 20 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - The register file was to take source and destination on arrival. An
       N-instruction pixel then needs N writes in N cycles, and at N = 2 the
       arrival writes of quad B (edges 8 to 11) meet the results of quad A
       (9 to 12) on one write port that cannot wait.
     - high
     - Source and destination stay in the thread's own flops (16 x 128
       bits). The write port carries results only, N-1 a pixel.
     - ``+test=rate_n2``, ``+test=rate_n3`` (95% of 4/N)
     - fixed
   * - R2
     - The write-slot rule was stated from the destination register, which
       the latency table puts 7 edges before the write. A pipeline built
       with 8, or a top flop on ``tile_rd_data`` or ``tile_wr_*``, puts
       pixel 0 on another partition's slot. It waits to edge 14, and pixel 3
       lands at 17 against the limit of 14.
     - high
     - Bank read edge to bank write edge is 4k, and 8 for one instruction.
       The SRAM is the top-side register of both tile paths, which are
       timed flat as one-cycle paths.
     - slot assertions in the RTL (each tile write in its owner's pair,
       and no one-instruction result parked), checked in the bench runs.
       ``+test=latency`` holds 24 isolated one-instruction quads, at every
       slot phase, to a credit at edge 13, the edge of pixel 3's write
       (``clean-2``). The bench does not see the write edges of pixels 0
       to 2. ``make check-flat`` on ``clean-1`` and ``clean-2``, in
       ``clean-2`` tile reads at least +300.6 ps and tile writes +276.5 ps
       at SS, tile-write hold at least +98.5 ps at FF
     - fixed
   * - R3
     - With ``done`` registered beside pixel 3's write register (edge 12),
       the top's done register (13), a done bit (14) and the credit (15),
       the latency is 15 against 14.
     - high
     - ``done_valid`` is set at edge 11 while pixel 3 is in pack, and the
       credit is set from the top's done register at edge 13.
     - ``+test=workload`` (``quad_latency_cycles`` at most 14),
       ``+test=latency`` (exactly 13)
     - fixed
   * - R4
     - The first instruction read its operands back through the register
       file. Writing r0 at edge 4 puts the write register at 11 and the bank
       write at 12, off the slot, and pixel 3 lands at 17.
     - medium
     - The first instruction takes its operands from the port registers,
       and its microcode word is fetched ahead from the program start.
     - ``+test=latency``
     - fixed
   * - R5
     - A quad captured at edge 0 into an empty queue is bypassed, but its
       second pixel is read from the queue SRAM at edge 1, the edge that
       writes it, and comes back stale.
     - medium
     - The bypassed quad's later pixels wait in a staging register until
       the queue can be read.
     - ``+test=latency`` (back-to-back quads into an empty queue at full
       rate, against the model)
     - fixed
   * - R6
     - Tags 0 to 9 issued and 0 to 2 retired, then a reset of three cycles
       while the depth unit keeps running. Kills 7 to 9 are dropped, the
       head waits for tag 0 forever, and seven credits never return.
     - high
     - After reset the slice raises ``retire_restart`` for one cycle. The
       depth unit takes back all 64 credits and restarts its tags at 0, and
       ``frag_ready`` stays low until then.
     - Murphi tag protocol model (``make model``), ``+test=reset``
     - fixed
   * - R7
     - A second tile command behind a resolve that ``rsv_ready`` holds back
       is applied while the first still owns the read ports. Rows go out
       twice or are cut short, and two ``rsv_last`` beats appear.
     - medium
     - A packet waits until every earlier quad has retired and any resolve
       has made its last clear write.
     - ``+test=drain``
     - fixed
   * - R8
     - With the top registering reset once and the partitions twice, a
       one-cycle reset pulse lets a partition's ``done`` from before the
       reset into a top that is already running. Its credit count passes 16
       threads, and a tag retires before it is issued.
     - medium
     - The reset pipeline has the same depth to every register at both
       levels.
     - ``+test=reset`` (one-cycle pulse in mid-traffic)
     - fixed
   * - R9
     - The spine draws 19.2 mW of SRAM power in about 6,600 um2
       (2.9 W/mm2). Scaled from a 1.6 W/mm2 case on this kit with 50 um
       bumps, the top alone drops about 2.4% against a share of 1.5%.
     - high
     - The 2.5% limit is split as 0.5% in a partition and 2.0% at the top.
       The widest M8 and M9 straps run over the spine, and bumps are
       modelled as 16 um pads.
     - drop runs on the top's floorplan with macro power alone
       (``slice-ir-1`` to ``slice-ir-4``), the last with the spine's own
       straps: 1.14% on VDD and 1.52% on VSS. Sign-off's drop check on
       ``clean-2`` with workload power: 0.29% in a partition, 1.74% on VDD
       and 1.54% on VSS at the top. See D1
     - fixed
   * - R10
     - The plan's own units hold about 4,000 top flops (1,440 um2 as scan
       flops), so the top needs about 2,300 um2 of cells, not 2,000. A
       40 um spine would then be about 70% full.
     - medium
     - Kill masks and queue coverage are merged into one mask a tag. The
       spine is about 44 um and the die about 248 x 165 um, both sized again
       from the synthesized top.
     - placed top on the first die, with a 40.1 um spine
       (``slice-place-1``): 63.4% of the top's own area, which bore the
       case out. The die grew to a 45.5 um spine (``slice-place-3``, 53.4%),
       and the floorplan check read 53.5% on ``slice-place-5``. On
       ``clean-2`` the top is at 50.6% placed, below 54% +/- 3, since
       repair buffers were taken out on a fixed die (D9,
       ``signoff/pending``). See D3
     - fixed
   * - R11
     - Partition straps and pins on M6 block M6 over every partition. All
       east-west top wiring, about 360 wires, must then pass the 12 um west
       channel, which fills 82% of its tracks.
     - medium
     - The partition's grid and power pins end at M5. M6 and M7 stay open
       over the partitions, and the top joins the M5 pins from sparse M6 and
       M7 straps.
     - floorplan check on the placed partition in ``clean-2``, which holds
       its signal pins, wires and routing layers to M1 to M5 and passes (it
       does not look at the power pins). ``make check-congestion``, the
       top's global routing over the partitions' abstracts, in ``clean-1``
       and ``clean-2``: no overflow, M6 at most 11.4% used over a partition
     - fixed
   * - P1
     - After ``retire_restart`` the senders still have quads and kills of
       the old tag sequence in their pipelines. Accepted in the cycles
       after the restart, an old kill completes a new quad of the same tag
       with the wrong mask.
     - high
     - The slice keeps ``frag_ready`` low and drops kills up to and
       including edge R + 4. The senders stop old traffic by then, and the
       first transfer is at R + 5.
     - ``+test=reset``, Murphi tag protocol model
     - fixed
   * - P2
     - No rule said that every tag is sent, in order. A source that skips
       the tag of a quad the shader discarded leaves a hole that the retire
       head waits on forever.
     - high
     - Every tag is sent once and in tag order. A discarded quad is sent
       with zero coverage. The RTL asserts tag order at the port.
     - port assertion in the RTL, ``+test=hazards``
     - fixed
   * - P3
     - The polarity of ``kill_mask`` was not stated. Read the other way, a
       kill draws exactly the samples that the depth test rejected.
     - high
     - A 1 means killed. The stored coverage is ``coverage & ~kill_mask``,
       and bit k matches ``frag_data[256+k]``.
     - ``+test=hazards``
     - fixed
   * - P4
     - The tile was not cleared after reset, so the first tile blends with
       whatever the banks held before.
     - medium
     - After reset the slice writes zero to all 256 rows of the four pairs
       in 128 cycles before the restart.
     - ``+test=reset``
     - fixed
   * - P5
     - The resolve consumer was not told of a reset. A reset in mid-resolve
       leaves it waiting for rows that never come, and it takes the next
       tile's row 0 for the row it expected.
     - medium
     - ``rsv_restart`` pulses with ``retire_restart``. The consumer drops
       the unfinished tile and expects row 0 next.
     - ``+test=reset`` (reset in mid-resolve)
     - fixed
   * - D1
     - R9's own scaling, applied to the 44 um spine. 19.2 mW in 7,260 um2 is
       2.6 W/mm2, and 1.3% (16 um pads at 1.6 W/mm2) scales to about 2.1%
       against the top's 2.0%, before the spine's logic power is added.
     - high
     - Denser M5, M7 and M9 straps over the spine, set from the first
       drop run (19.7 mV before, 9.6 mV after).
     - drop run with macro power alone, ``slice-ir-4``: 1.14% on VDD and
       1.52% on VSS. Sign-off's drop check of the top on ``clean-2``:
       1.74% on VDD and 1.54% on VSS with every partition, SRAM and cell at
       its workload power. See D6
     - fixed
   * - D2
     - The skew limit allows a tile SRAM clock 100 ps after a partition's
       tile-write register. At FF each of the 576 tile write pins then
       needs 50 ps hold, 8 ps uncertainty and 100 ps skew against a shortest
       path of about 70 ps, so about five BUFx2 a pin. That is about 2,900
       buffers and 210 um2. With the other 376 SRAM inputs of the top (two
       buffers each) and the shift paths (one buffer for every four flops,
       assumed), hold buffers come to about 13% of the top's cell area
       against the 10% target. All figures are estimates.
     - medium
     - The partition holds ``tile_wr_*`` for the SRAM's hold time (-60 ps
       minimum output delay in its SDC), and the clock plan puts the tile
       SRAM clock pins no later than the partitions' mean leaf arrival.
     - ``make check-hold`` on the final netlists of ``clean-2``: 6.72% of
       the top's cell area, 3.16% over the slice. ``make check-flat``: hold
       +7.8 ps at FF across both levels, tile writes at least +98.5 ps.
       On ``clean-1`` bank 3_high was clocked 60 ps after the partitions'
       mean at SS, because no tree net within 80 um of it arrived early
       enough. The spine SRAMs now hang on two taps from an earlier tree
       level (``runs/slice-clock-1.rst``), and on ``clean-2`` all twelve are
       clocked 14 to 33 ps before the partitions' mean at SS and 11 to 25 ps before
       it at FF (``make check-clocks``)
     - fixed
   * - D3
     - With 1 um halos, the 12 spine macros take about 640 um2 more of the
       spine, and its free area drops to about 3,440 um2. The top's
       2,300 um2 of cells then fill 67% of it before the clock tree, repair
       and hold buffers, close to the fill that R10 rejected at 40 um.
     - medium
     - Proposed. Place the fragment port register and the resolve skid
       buffer in the west and east channels in front of their pins (about
       300 um2 of flops), and size the spine from the first synthesis with
       halos and buffers counted.
     - floorplan check on the placed top (``slice-place-5``): 53.5% of the
       top's own area, with the whole spine's logic in the spine. The
       channel placement was not needed
     - not taken
   * - D4
     - The partition's timing model asks only what the routed partition
       needs, which is less than its port budgets allow. The top's repair
       then leaves paths that overrun a budget while the flat path still
       meets: on the first routed levels, tile reads took 819.5 ps against
       810, ``rst_n`` 326.9 ps against 300 and the scan ports up to 217 ps
       over half the cycle. A rerun of the top put a crossbar select
       through nine slew buffers in series, 61 ps over the read budget.
     - medium
     - Budgets for reads (840 ps), ``rst_n`` (360 ps), functional-mode scan
       ports (1,000 ps) and the ``done_*`` hold (-20 ps) were widened to
       the top's measured need, and the partition closed again. The top's
       repair keeps to every budget through a path constraint on each
       partition pin (``flow/block_budgets.tcl``).
     - ``make check-budgets`` at SS and FF on the final layouts
     - fixed
   * - D5
     - The drop plan counted only SRAM power. Each partition draws 22.95 mW
       on the workload at its own sign-off, 2.3 W/mm2, through the top's
       sparse M6 and M7 straps and M8 straps 25 um apart. With that power
       and the top cells' estimated power, the routed top dropped 18.7 mV
       (2.67%) on VDD at the east partitions, against the top's 2.0%.
     - high
     - M8 carries no signal, so its straps ran every 12.5 um, and since D6
       every 6.25 um at 2 um width.
     - sign-off's drop check, which counts each partition at its own
       sign-off power (22.99 mW), on ``clean-2``: 1.74% on VDD at the worst
       node (``u_blend_se``, 12.1 mV). ``make check-ir`` stood in until the top's power
       run could start, and was then removed
     - fixed
   * - D6
     - The drop plan took the locked SRAM power as an SRAM's whole power.
       Sign-off adds it to what the SRAM's Liberty gives on the workload
       (about 4.3 mW), so the spine draws 72.6 mW, not 19.2. On
       ``clean-1``'s grid the top dropped 3.16% on VDD without the
       partitions (``slice-pwr-1``), mostly in the 0.12 um M5 straps between
       the M6 straps 10.8 um apart and the SRAM pins. The configuration also
       fed each bump at one 2 um point per strap, not along the 16 um pad.
     - high
     - M6 and M7 every 5.4 um, M8 2 um wide every 6.25 um, and each strap
       under a pad fed along the pad (``runs/slice-ir-11.rst``). A first
       closing run (``clean-2a``) still read 2.02% on VDD at a partition,
       which the denser M7 took to 1.73% in trial
     - sign-off's drop check on ``clean-2``: 1.74% on VDD, 1.54% on VSS
     - fixed
   * - D7
     - The specification had a program of more than one instruction raise
       ``done_valid`` two edges ahead of its last write. The RTL raises it
       one edge ahead, as pixel 3 enters its ``tile_wr_*`` register, and no
       test held any edge of such a program, so a scheduling fault that
       slowed isolated quads went unseen.
     - low
     - The interface now gives the write edges of each pixel and the credit
       edge for any program without contention, and the specification
       follows the RTL.
     - ``+test=latency``: 44 isolated quads of two- and three-instruction
       programs checked to the exact credit edge (``signoff-bench-3``)
     - fixed
   * - D8
     - Read back as the chip team would, the flow's abstract of the slice
       put an M9 obstruction over its own M9 power pins and obstructed the
       implant layers, and the slice's timing models were older than its
       final layout, up to 150 ps off at ``frag_valid``.
     - medium
     - The hand-off LEF is cleaned by ``flow/handoff_lef.py``, and
       ``make handoff`` builds the models through make from the final
       layout.
     - ``make handoff-check`` (``handoff-1``, ``handoff-2``): the models
       within 5 ps of flat timing at every port at SS and FF, the GDS's
       pin labels inside their LEF shapes
     - fixed
   * - D9
     - The router's repair buffered the top's nets into and over the
       partitions and SRAMs against crosstalk, which no limit asks for, and
       padded hold past its margin after global routing: 29,337 placed
       cells at the top against 14,074 synthesized (``clean-1``). Without
       that padding the partitions' ``done_*`` hold budgets were missed by
       up to 2.3 ps, since the top's repair saw only the ``-max`` budgets.
     - medium
     - The crosstalk cures are off, hold repair after global routing pads
       only ends under its margin, and each ``-min`` budget is a path
       constraint of the top's repair (``runs/slice-cells-1.rst``).
     - ``make cell-origins`` and ``make check-budgets`` on ``clean-2``: the
       top holds 21,581 cells, budgets met at SS and FF
     - fixed
   * - D10
     - The plan put the gate alone in front of each SRAM clock pin. An
       ``ICGx1`` driving the 25 fF of a register file's read clock gave
       387 ps of slew and 189 ps of delay in the first partition build.
     - medium
     - A BUFx12 beside each SRAM pin takes the load from its gate
       (``runs/slice-gates-1.rst``). The gate then takes 27 to 28 ps at SS,
       and the gate with its buffer 69 to 73 ps.
     - ``make report-gates`` and sign-off's clocks and electrical checks on
       ``clean-3``
     - fixed
   * - D11
     - The spine taps aimed at the top flops' mean as measured before the
       partitions' clock buffers and the repairs. With the longer gated
       path the south tap's SRAMs ended 70 ps before the partitions' mean
       and the skew reached 91.2 ps of 100 (``slice-gates-1``).
     - medium
     - After repair each tap is brought to the partitions' mean less 20 ps
       by delay steps, and ``check-clocks`` fails a tile-bank pin clocked
       after that mean.
     - ``make check-clocks`` on ``clean-3``: spine SRAMs 23 to 31 ps before
       the mean at SS, skew 45.0 ps
     - fixed
   * - D12
     - The top's port budgets count from the register nearest the mean
       clock arrival, which the flow chose when it read the SDC, before any
       wire was estimated. That register landed 7 to 13 ps before the mean
       at FF, and the top kept a 20 ps hold margin everywhere to cover it,
       at 2,698 hold buffers (``clean-2``).
     - low
     - Each hold repair reads the SDC again on the estimated tree, and only
       the input ports keep 10 ps more (``runs/slice-hold-1.rst``).
     - sign-off and ``make check-flat`` at FF on ``clean-3``: +6.7 ps and
       +7.3 ps, 765 hold buffers at the top
     - fixed
   * - D13
     - ``scan_en`` is constant in both modes, so no repair saw its tree, and
       a trial failed sign-off's slew check on 87 scan enables
       (``slice-cells-5``). The clock tree step also moves clock gates,
       whose test inputs are on that tree, by up to 61 um.
     - medium
     - The tree is built by location at placement and again after the
       clock tree, each driver sized to 80 ps with the case lifted in the
       flow only (``runs/slice-scan-1.rst``).
     - sign-off's electrical check on ``clean-3`` at both levels
     - fixed
   * - G1
     - The plan put the 44 SRAM clock pins at 96 mW. At 1.345 pJ on each
       edge and 800 MHz a pin draws 2.152 mW, so the 44 pins draw 94.7 mW,
       and the plan's own table of SRAM groups adds to 94.6 mW. The slice
       estimate of 112 mW already used 94.6 mW.
     - low
     - The plan gives 94.6 mW over the 44 pins.
     - sign-off power on the workload at TT by SRAM group, on ``clean-2``
       and on ``clean-3`` (``runs/power-1.rst``). ``clean-3`` reads
       104.6 mW for the slice and 12.09 mW for a partition.
     - fixed
   * - G2
     - The plan let an enable path that misses with its gate in be fixed
       by decoding the enable a cycle earlier. On the quad path that spends
       the one spare edge (latency 13 of 14) and moves edges that the locked
       testbench checks. No top port needs it, since the longest enable,
       the tile-bank write, had +276.5 ps at SS in ``clean-2``.
     - low
     - The gate takes the signal that drives the macro's enable pin today.
       A miss inside the partition, where setup had +18.3 ps in ``clean-2``,
       is fixed without moving any edge that a port or the tile slots can
       see.
     - the locked testbench on ``clean-3``: ``+test=latency`` and
       ``+test=workload`` for the latency (13 cycles), the slot assertions,
       and the partition's sign-off setup at SS (+35.1 ps). No enable path
       missed, so no fix was needed.
     - fixed
   * - E1
     - Spare cells cannot drive the 512 tile-bank mask pins. Each
       ``wmask_in`` pin is 5 fF with a 227 ps transition limit, so the eight
       banks are 2.56 pF before wire and the bits 47:32 group alone is
       640 fF over two bank columns. A BUFx4 at SS stays under 227 ps only
       to about 60 fF, so the fan-out needs about 45 leaf buffers and 18
       drivers, against 25 to 33 spare buffers over the whole top. A
       metal-only ECO would fail slew and capacitance or add cells.
     - high
     - The change is a functional ECO with placement frozen on the routed
       1.1 top: new cells in free rows, every existing cell locked, the
       partition untouched. Spare cells are left out of 1.2. The
       specification gives the nine mask groups, the fan-out and the
       ceiling of 150 cells added.
     - sign-off of ``rop_slice-eco``: electrical and slack at SS and FF,
       frozen with no cell moved or removed, goals with cells added under
       150. The ECO stage's mask-pin report and ``make check-flat`` on the
       ECO's layout.
     - fixed
   * - E2
     - Spare cells would raise the partition's utilization. 360 to 480
       spare cells (43 to 58 um2) lift the partition from 54.8% to about
       55.4% on its frozen outline, inside the floorplan check's band of
       54% +/- 3, so it is not a failure today.
     - low
     - Moot for 1.2, which adds no spare cells. Release 1.3 adds them and
       the floorplan check judges the band on functional cells, with the
       figure with spares beside it.
     - the floorplan check on ``clean-5``: partition 55.4% on functional cells, 56.0% with spares
     - fixed
   * - D14
     - The routing stage takes its M5 strips along the SRAMs' pin edges out
       again after routing, so the routed 1.1 database has none. The first
       ECO route dropped onto the new mask pins from M5 inside the macros
       and ended with 331 violations, shorts with the macros' M4 supply
       straps among them (trial ``eco-0``).
     - medium
     - The ECO stage puts the same strips back for its detailed route and
       takes them out after it.
     - the ECO stage's router check (0 violations) and sign-off's drc and
       routing checks on ``rop_slice-eco``
     - fixed
   * - D15
     - The ECO held every net of the start as dont_touch through repair.
       The router then left the touched clock leaves and scan nets without
       wires, and the supply connection skipped the new cells and the fill,
       so sign-off's parasitics check found 17 open nets and its grid check
       266,334 unconnected supply pins (trial ``eco-0``).
     - medium
     - The start's cells and nets are dont_touch only for repair and are
       freed before routing and fill. New registers also keep the escaped
       names that the database gives registers of the start.
     - sign-off's parasitics and grid checks on ``rop_slice-eco``
     - fixed
   * - D16
     - The timer applies no transition limit to the SRAMs' inputs, since
       their views give 227 ps only as the library default. The first
       buffered mask nets reached 356 ps at SS and sign-off's electrical
       check passed them. In the 1.1 layout the tile-bank data pins
       already reach 308.8 ps at SS, which neither the flow nor sign-off
       flags.
     - medium
     - The ECO gives the design a 227 ps limit for its repair, so the mask
       pins come to 146.4 ps at SS. The ECO stage fails on a mask pin over
       227 ps. The data pins of 1.1 were frozen and stayed as they were
       (299.2 ps on sign-off's parasitics of ``clean-4``). Release 1.3 sets
       the limit on the whole design in both modes at both levels (rows S1
       and S2).
     - the ECO stage's mask-pin report on ``clean-4``, and
       ``make check-sram-slew`` on ``clean-5``: every SRAM pin of the slice at most 134.9 ps at SS, the tile-bank data pins 120.9 ps
     - fixed
   * - D17
     - A copy of the CTRL fields loaded late cannot be seen at the ports
       when its delay register is also cleared by reset. The first tile
       write after a state word comes 14 edges after its apply (accepted
       at +4, written 10 edges later), so a copy up to 13 edges late gives
       the same results in every test.
     - low
     - None needed for the function, since no write can use the copy
       earlier. The patched bench puts a quad at that first edge, and
       sweeps one-cycle resets around the apply edge, which catches a late
       copy without a reset and any copy 14 or more edges late.
     - ``+test=write_disable`` in the patched bench
     - accepted
   * - S1
     - The 227 ps rule of the plan listed data, address, enable and mask
       pins, but not the 44 SRAM clock pins. Each is 25 fF, five times a
       data pin, and its tables end at 227 ps too. A bare ICGx1 at SS
       gives about 399 ps into 28 fF. Since 1.1 each clock pin has a pin
       buffer behind its gate (row D10), so the built design does not have
       a bare gate, but nothing would measure it.
     - medium
     - The rule and the report cover every SRAM input, the clock pins
       included, by SRAM group and pin kind. Every stage from the tree on
       fails on a clock pin over 227 ps.
     - ``make check-sram-slew`` on ``clean-5`` (the 44 clock pins at most 28.1 ps),
       sign-off's electrical check at both levels
     - fixed
   * - S2
     - No tool applies the 227 ps limit from the SRAM views. Every input
       has only the library's ``default_max_transition``, which the timer
       applies to output pins alone. Editing the views to add pin limits
       would mean copying kit files.
     - medium
     - Both modes' constraints at both levels set ``set_max_transition``
       227 on the whole design, because the timer takes no limit for a
       single pin. Repair, sign-off's electrical check and the hand-off
       SDC then share it. The kit's views are read as they are, and no
       fault of the sign-off command is involved.
     - sign-off's electrical check at both levels on ``clean-5``, the
       buffers at placement against 1.2 and the tile-bank write setup
       before and after (``runs/clean-5.rst``)
     - fixed
   * - S3
     - Spares would lift the top into the utilization band with no
       function. They add about 0.4 to 0.5 points, so the pending row of
       the top's utilization would go only because of unused cells.
     - medium
     - The floorplan check judges the band on functional cells and prints
       the figure with spares beside it. The top's row stays pending unless
       the top passes on functional cells alone.
     - the floorplan check on ``clean-5``: top 51.8% on functional cells, 52.6% with spares, so the top passes without spares and its pending row is dropped
     - fixed
   * - S4
     - The ECO stage cannot make the metal-only fix that spares are for. A
       fix needing one NAND2 and one flop would, with the 1.2 stage, create
       both in free rows, which on a finished 1.3 layout hold fill. A frozen
       table with ``placement`` and a cell ceiling would still pass,
       although the base layers changed.
     - medium
     - The next ECO gives the stage a mode that only rewires named spares
       and adds no cell, and its configuration keeps ``base_layers`` in
       ``[frozen]``. Release 1.3 claims no metal-only readiness beyond
       placing the spares.
     - ``rop_slice-metal``'s frozen check with ``base_layers`` and V4 and up, and goals of no cell added, removed, moved or resized (``clean-6``)
     - fixed
   * - M1
     - The base layers were checked against a rebuild, not against the 1.3
       build. If a rebuild differed from ``clean-5`` by one repair buffer or
       filler, the taps (repair buffers' output nets, found by name) could be
       other nets in other places, every check would pass against the
       rebuild, and the M1 to M4 masks would open or short against the 1.3
       wafers.
     - high
     - A committed digest of the 1.3 base with its generator: a hash per
       GDS layer, the placements and pins, and the spares' and taps' names
       and places, from a fresh rebuild of 174759c with ``clean-5``'s
       figures, compared equal with ``clean-5``'s build and a third. The ECO
       stage stops on any difference, and the mask list is taken against it.
     - ``make metal-start-check``, seen to stop on a start with one cell moved (``metal-1``); the comparison passed in ``clean-6``, whose masks list is M1 to M4 with V1 to V3
     - fixed
   * - M2
     - A patch found against a fresh synthesis is the whole mask decode,
       which grows on spare masters and needs nine buffers.
     - medium
     - A hand-written delta on the 1.3 netlist (``eco/clear_mode.toml``):
       the flop's input logic, the clear term through a spare BUFx4f, and
       the ten pins where ``clear_valid`` entered the cones moved onto it,
       plus the two where its inverse entered the ninth. Equivalence with
       the patched RTL's synthesis proves it.
     - sign-off ``equiv`` and ``frozen`` on ``rop_slice-metal`` (``clean-6``: 13 spares, 12 new nets, 24 nets rerouted, no cell added, removed, moved or resized), the spares table in ``runs/clean-6.rst``
     - fixed
   * - M3
     - Routing the touched nets whole rips up wiring on the frozen layers.
     - medium
     - Old wiring is held. Taps get stubs from M2 or M3 pieces of their
       net, cuts go no higher than M4, and the stage lists each touched
       net's layers and stops if one needs V4 or above. Each stage is routed
       in a scratch window with every other wire blocked.
     - sign-off ``frozen`` with layers V4 and up (``clean-6``: 0 changes); ``layers.rpt`` of the stage
     - fixed
   * - M4
     - A missing reset on the new flop is hidden by the write disable's own
       reset.
     - medium
     - ``masked_clear`` sets ``CLEAR_MODE``, resets in mid-traffic, disables
       one channel and resolves, and its clears must write that channel.
     - ``+test=masked_clear`` on the patched RTL and the ECO netlist; the planted fault ``reset_left_out`` fails gate-level simulation (sign-off ``faults``, ``clean-6``)
     - fixed
   * - M5
     - Index 4 was checked against the vectors, not against the 1.3
       decoders.
     - low
     - ``make check-state-indexes`` on the locked vectors, the decoders read
       in both 1.3 netlists, and ``+test=state_index`` on the 1.3 RTL and
       both levels' netlists. Index 4 passes both and is kept.
     - ``runs/index-1.rst``
     - fixed
   * - F1
     - The kill and retire port paths do not fit in the 261 ps that the
       810 ps budgets leave at 1.111 ns. Their registers stand in the spine,
       past the 113.6 um partition: at 1.25 ns ``kill_mask`` had +114.9 ps
       (``slice-hold-1``), ``kill_valid`` +99.6 ps flat (``handoff-1``) and
       ``retire_restart`` about +130 ps, which read -24.1, -39.4 and -9.0 ps
       at 1.111 ns.
     - high
     - The kill port registers and the registers driving
       ``retire_credit`` and ``retire_restart`` are placed in the west strip
       beside their pins, on a branch of the west trunk within the skew
       target. The RTL does not change. The same for the fragment and
       resolve port registers if they come out short.
     - top sign-off setup at SS on every ``kill_*`` and ``retire_*`` port
       (+14.4 ps, ``clean-8``, with the finish stage's hold trim; +2.9 ps
       in ``clean-7`` without it); the floorplan check holds the 25 registers
     - fixed
   * - F2
     - The functional-mode scan budgets cannot be kept at 1.111 ns. The
       partition's ``scan_in`` path used 183.5 ps in 1.4 (+26.5 ps against
       1,000 ps), and flat it reads -29.5 ps with the top's 625 ps and up to
       292 ps of wire.
     - medium
     - The half-cycle budgets (``rst_n``, ``scan_in``, ``scan_out``)
       follow the period to 555 ps, the partition's are derived again, and
       both sides of each scan path are shortened until flat timing passes,
       with no exception.
     - partition and top sign-off in functional mode, flat timing and the
       budget check at 1.111 ns (``clean-7``, ``clean-8``)
     - fixed
   * - F3
     - Moving logic between pipeline stages gains nothing, because every
       stage is short at 1.111 ns and the stage 2 adder already forms both
       differences in parallel.
     - medium
     - The gain comes from the routing stage's repair, a Vt plan,
       placement and sizing. An RTL change is made only in place, within
       about 24 new flops a partition (chains at most 1,100). A synthesis
       and placement trial at 1.111 ns comes first.
     - the trial ``trial20-1`` (``runs/trial20-1.rst``); partition sign-off
       at SS (+6.6 ps, ``clean-7`` and ``clean-8``); chains of 1,093 to
       1,095, no RTL change
     - fixed
   * - F4
     - Spacing cannot close hold under the coupling bound, which counts
       coupling at zero for hold at FF. The bound read -16.3 ps on 1.4
       (``coupling-2``), worst on the fragment inputs.
     - medium
     - Hold delay at each failing endpoint, at least its miss, with the
       setup cost on the fragment paths budgeted in the specification.
       Shielding only where a trial shows that the bound moves.
     - ``make check-coupling`` on the 2.0 layouts in both modes, +3.8 ps
       (``clean-7``, ``clean-8``)
     - fixed
   * - F5
     - Release 1.4 cannot be judged against the 2.0 lock, since its commit
       holds 1.25 ns and the 800 MHz macro power in its limits.
     - low
     - 1.4 is rebuilt from its own commit without the current lock beside
       it, so that sign-off judges it against that commit's limits.
     - the README's rebuild lines; ``r14-rebuild-2`` (SIGNOFF PASS for
       all three configurations of 1.4 from 6d19b0d with no lock beside it)
     - fixed
   * - F6
     - The 1.4 index check fails once ``masked_clear`` is in main, since
       that locked run sends 16 state words to index 4.
     - low
     - The check is retired. It cannot be kept for the free indexes 5 to
       14, because ``masked_clear`` sends 24 words there as well.
     - CI on the first 2.0 landing (``ci-dry-13``)
     - fixed
   * - C1
     - The compact partition's 66% departs from the requirements' 54%:
       5,271 um2 of cells and SRAMs over a 7,961 um2 core is 66.2%, while
       2.0 held the partition to 57% at most.
     - high
     - Not changed, with a written reason. The requirements' 54% is the base
       outline's and stays so. The compact part is a derivative whose
       requirement is the chip's 263 x 175 um site, and its outline follows
       from that site (specification, section Release 2.1). Its partition
       is held to its own band of 66 +/- 3%, and the top's own area stays
       inside 54 +/- 3%.
     - the floorplan check on the compact levels against their settings'
       bands (66.1% and 54.1%, ``trial21-1``); pytest case
       ``test_target_follows_settings``; the README's compact column
     - fixed
   * - C2
     - An outline of 262.116 x 173.88 um is 1.507:1, not the requirements'
       1.5:1.
     - medium
     - The top is 262.44 x 174.96 um (4,860 sites by 648 rows, exactly
       1.5:1) with the same partitions, the 11.88 um channel and the
       45.468 um spine. The four rows left over stay at the north edge and
       the west strip widens to 5.724 um.
     - the floorplan check's ``outline`` item on the compact top (aspect
       1.5000, channel 11.880 um, spine 45.468 um, ``trial21-1``), which
       fails the 1.507:1 outline in a pytest case; sign-off's die-area goal
       (45,917 um2 against 46,025, ``slice-compact-1``)
     - fixed
   * - C3
     - The locked goals leave no looser outline: under 8,400 um2 only 242
       or 243 steps by 37 fit, one more row step makes the top taller than
       the site, and a shorter channel puts the top at 59%.
     - medium
     - The site is the requirement and fixes the outline. The floorplan was
       tried through global routing before closure, and a miss after three
       attempts would have been listed with its figures, 2.0 staying the
       released part.
     - ``trial21-1``: no overflow at either level, the first trial closed
       at sign-off (+29.9 and +9.2 ps setup, ``blend-compact-1`` and
       ``slice-compact-1``)
     - fixed
   * - C4
     - The partition's drop estimate did not follow the plan's own figures,
       and the top's loss of VSS bumps was not counted.
     - low
     - The estimates start from clean-8's measured 0.14% and 1.08%: about
       0.17% in the partition and 1.25% at the top, against 0.5% and 2.0%.
     - sign-off ``ir``: 0.112% in the partition (``blend-compact-1``) and
       1.25% at the top (``slice-compact-1``)
     - fixed

One point was raised and not taken. It held that ``retire_credit`` misses
its 810 ps output budget because the flops are clocked about 350 ps after the
port. Port budgets count from the mean clock arrival at the registers, so the
tree's latency cancels. The kill and retire ports keep about 400 ps for the
clock-to-output or setup and the wire, and were recomputed to hold.
