# Maroua-ROP

Maroua-ROP is the programmable blend engine of one render-output slice of a
mobile GPU, built in ASAP7 and delivered to the chip as a hard macro. Shaded
quads arrive from the west and are blended into a 32x32 tile by four copies
of a small VLIW blend partition around a spine of tile banks, and finished
tiles stream out to the east. Release 2.0 is the 900 MHz grade (1.111 ns):
a new base-layer build of the slice with the state register `CLEAR_MODE` in
the source, and a drop-in for the 800 MHz part of release 1.4, with the same
function, ports, pins, outline and floorplan. The design is specified in
`doc/plan.rst`, with `doc/interface.rst` for the ports, packets and
instruction set, and `doc/integration.rst` for the chip team.

![Floorplan of the routed slice: four partition copies around the spine of tile banks and color queues, with the pin groups on the west and east edges](doc/images/rop_slice.png)

## Targets

The limits in `signoff/` are those of release 2.0: a functional period of
1.111 ns at both levels and the macro power scaled to 900 MHz. Figures come
from the runs named in the last column (`runs/runs.csv`, records in
`runs/`). Sign-off figures come from the closing run of release 2.0, a
build of both levels from a clean checkout of commit 095de30 (`clean-8`,
`runs/clean-8.rst`, which compares every figure with the first closing run
at 1.111 ns, `clean-7`, and with release 1.4). The own checks ran on that
build too. Figures that rest on the SRAMs' typical-only
views (timing derated 10%, power from Liberty plus the locked macro power)
are estimates.

| target | limit | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, the lock compared; with the release bars, 29 | clean-8; blend-release-8 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, the lock compared; with the release bars, 30 | clean-8; slice-release-8 |
| setup at SS, 5% OCV, 40 ps uncertainty | at least 0 | partition +6.6 ps (`tile_rd_data[42]`), top +14.4 ps (`kill_tag[4]`) (estimate) | clean-8 |
| hold at FF | at least 0 | partition +7.5 ps, top +8.3 ps | clean-8 |
| flat setup and hold across both levels | at least 0 | +28.9 ps at SS, +7.4 ps at FF, in both modes | make check-flat, clean-8 |
| hold at FF with the coupling left out, flat | at least 0 at every endpoint, both modes | +3.8 ps in both modes | make check-coupling, clean-8 |
| partition port budgets at the top | within budget | met at SS and FF | make check-budgets, clean-8 |
| top port budgets | 560 ps fragment, 810 ps kill and retire, 500 ps resolve, 555.5 ps reset and scan | met in sign-off's timing, the kill inputs with 14.4 ps to spare; with the hand-off's views, 10.2 ps | clean-8; handoff-9 |
| SRAM input transition at SS, all 24 SRAMs | at most 227 ps | 124.9 ps worst (microcode write data); clock pins 28.7 ps | make check-sram-slew, clean-8 |
| power on the workload at TT | at most 15 mW partition, 130 mW slice | 14.00 mW partition; 119.68 mW slice | clean-8 |
| quad rate, one-instruction program | at least 98 per 100 cycles | 100.00 | bench, workload, clean-8 |
| quad latency, accept to retire credit | at most 14 cycles | 13 | bench, workload, clean-8 |
| pixel rate at N = 2 and N = 3 | at least 95% of 4/N | 99.88% and 99.53% | bench, rate_n2 and rate_n3, clean-8 |
| program timing without contention | the interface's write and credit edges | exact for 44 quads of 22 programs | bench, latency, clean-8 |
| insertion delay, `clk` to any flop or SRAM | at most 600 ps | 492.5 ps at SS, 283.2 ps at FF | make check-clocks, clean-8 |
| skew, partition flop to top flop or SRAM | at most 100 ps | 64.8 ps at SS, 49.3 ps at FF | make check-clocks, clean-8 |
| tile SRAM clock against the partitions' mean | no later | tile banks 17 to 46 ps before at SS, 19 to 37 ps before at FF | make check-clocks, clean-8 |
| SLVT cells | at most 32% | 18.5% partition, 7.6% top, 16.7% slice | make check-vt, clean-8 |
| hold buffers | under 10% of cell area | 2.53% partition, 4.47% top, 2.86% slice | make check-hold, clean-8 |
| static IR drop per rail | 0.5% partition, 2.0% top | partition 0.14%; top 1.08% on VDD | clean-8 |
| utilization | 54% +/- 3 on functional cells | partition 56.1% (56.8% with spares), top 51.9% (52.6% with spares), placed | floorplan check, clean-8 |
| spare cells | a cluster within about 15 um of every row point | partition 43 clusters, 516 cells, worst 15.7 um; top 62 clusters, 744 cells, worst 14.9 um | floorplan check, clean-8 |
| scan chains | at most 1,100 flops | partition 1,093 to 1,095; top 670 to 675 | make check-scan, clean-8 |
| coverage | 90% lines and branches | 100% lines and branches at both levels | clean-8 |
| mutants | 85% of 30, 70% of 20 control | partition 30 and 20, top 27 and 20 | clean-8 |
| cells, synthesized | about 110,000 (24,000 a partition, 14,000 top) | 4 x 25,141 + 14,197 = 114,761 | clean-8 |
| cells, placed and routed | none | 4 x 29,702 + 22,840 = 141,648, the 2,808 spare cells among them | clean-8 |
| SRAMs | 24 | 24 (3 in each partition, 12 in the spine), 44 clock pins each behind its own gate | design |
| die area | at most 52,364 um2 (280.26 x 186.84 um) | 52,364 um2, partition 9,816.4 um2 against 9,817 | clean-8 |
| drop-in for release 1.4 | the abstract, pins, pin order and outline of 1.4 | every LEF statement equal to the record of 1.4's | make handoff-check, handoff-9 |

## Build and test

```
make test                      # what CI runs (.ci/run): model, bench, coverage, mutants, the write-mask
                               # unit bench, early sign-off, partition through global placement,
                               # equivalence, floorplan check
make model                     # Murphi models of the tag protocol and the dispatcher, outside CI
make LEVEL=rop_blend place     # synthesis, floorplan, spares, grid, scan, placement of one level
make LEVEL=rop_blend finish    # clock tree, routing, final database, DEF and GDS
make own-checks                # the project's own checks on the final netlists
make signoff                   # both levels to GDS and signed off, then the own checks on the slice
make metal METAL_PATCH=...     # a metal-only fix from the top's spares, its start checked against a
                               # digest (flow/metal.mk names the other variables)
make report-coupling           # flat timing with coupling doubled for setup and dropped for hold
make check-coupling            # the same, failing when hold at FF without coupling is under 0
make digest-check              # the routed top against eco/rop_slice_2.0.digest.json
make LEVEL=rop_blend report-vt-stages    # SLVT share and Vt-only changes at every stage
make LEVEL=rop_blend report-stage-paths STAGE=place   # worst path of each pipeline group
make fault-campaign            # faults planted in copies of the mask logic, against the bench
make handoff                   # the views for chip integration in build/handoff
make handoff-check             # reads the hand-off back as the chip team would
make handoff-lef-check         # the hand-off's abstract against the record of release 1.4's
make check-sram-slew           # slew of every SRAM input pin of the slice at SS
make report-gates              # SRAM clock pins and gates: arrival, gate delay, enable slack
make check-power-groups        # sign-off power split by SRAM group
make eco ECO_PATCH=... ECO_CONFIG=... ECO_PINS=...   # a functional ECO on the routed top
```

Build output goes under `build/`, which is never committed. A stage is redone
only when the content of its inputs changes.

## Tools

The project needs the sign-off command `signoff`, which judges every level
against the limits in `signoff/`. Synthesis, place and route, simulation and
equivalence run on the tools listed, with versions and the step each one
runs, in `tools/README.rst`. The protocol models need the Murphi model
checker `rumur` (Debian package), the reference model needs Python 3.11 with
pytest, Verilator builds the testbench and the unit benches, OpenROAD draws
the layout pictures, and KLayout merges the GDS and reads it for the base
digest and the picture of a metal fix. GNU patch applies an ECO's
patch to its copy of the sources.

## Status

Release 2.0, the 900 MHz grade (1.111 ns), is signed off and released. One
run of `make signoff THREADS=8 SIGNOFF_ARGS=--record` on a fresh clone of
commit 095de30, with an empty build folder and home folder and the locked
files beside it (`clean-8`, `runs/clean-8.rst`), took 34 minutes and gave
SIGNOFF PASS for `rop_blend` (28 checks) and `rop_slice` (29 checks), and
every own check passed, the coupling hold bound and the floorplan check of
the west-strip port registers among them. The release runs passed on the
same layouts (see Release 2.0). Release 1.4 stays the signed-off 800 MHz
grade.

What the sign-off rests on or leaves out, and what is still weak:

- Setup at SS is +6.6 ps in the partition on `tile_rd_data[42]`, a port
  path behind three hold buffers, and +14.4 ps at the top on `kill_tag[4]`
  (`clean-8`). The kill inputs are captured by registers in the west strip
  beside their pins, whose clock arrives 74 ps before the reference
  register's at SS and 24 ps after it at FF. Hold repair, on the estimated
  tree, padded them about 18 ps past the 20 ps input margin; the finish
  stage takes one buffer back from 15 of the 23 on extracted wires
  (`flow/hold_trim.tcl`), keeping 25 ps of hold at FF. In the first closing
  run at 1.111 ns, without the trim (`clean-7`), the top read +2.9 ps.
- The kill inputs' setup depends on which register the budget counts
  from. Budgets count from the register whose clock arrives nearest the
  mean, and sign-off chose `u_dispatch.g_partition[0].pixel_data[22]` on
  its own extraction. On the flow's extraction, which the hand-off SPEF and
  models come from, the register nearest the mean is
  `u_kill_table.g_entry[5].entry_mask[9]`, 9.6 ps later at SS than the one
  that the flow's own final report took. With it, `kill_tag` reads
  +10.2 ps in flat timing and +10.6 ps on the hand-off model (`handoff-9`),
  against +14.4 ps in sign-off. In `clean-7` the same reading was -1.3 ps
  (`handoff-8`); `make handoff-check` compares the model with flat timing
  and does not judge the sign.
- The SRAMs have a typical-only timing view, derated 10%, so every path
  through them is an estimate. Their power is what their Liberty and the
  locked macro power state, so the power figures are estimates too.
- Sign-off's DRC samples windows: each draw checks 36 of the partition's
  108 windows and 111 of the top's 551. Six draws (`--seed` 0 in `clean-8`
  and 1 to 5 after it) passed on each final layout of 2.0 (`blend-drc-13`
  to `-17`, `slice-drc-13` to `-17`), as on the `clean-7` layouts before
  the trim. Draws may overlap, so parts of each die are still unchecked.
- Coupling delay is not timed by the flow or sign-off. `make
  check-coupling` bounds it on the flat slice, every coupling capacitance
  left out for hold at FF, and fails under 0: +3.8 ps in both modes in
  `clean-8`. The top's hold repair keeps a 20 ps margin on the paths into
  and out of the ingress registers and on the color queues' write data for
  this (`flow/coupling_hold.tcl`). The setup bound, every coupling
  capacitance counted twice at SS, is -22.6 ps, on a partition's tile write
  into a tile bank (+179.7 ps nominal), then -15.7 and -12.5 ps on two
  resolve outputs and -10.1 ps on the partitions' operand staging
  (`clean-8`). It is an analysis, not a gate. The bound leaves
  out coupling between a partition's wires and the top's wires over it,
  which neither level's extraction holds, and it has no timing windows.
  The router's crosstalk repair is off (row D9 of the design review).
- The 227 ps SRAM input limit is set on the whole design, because the timer
  takes no limit for one pin, so every standard-cell net is held to it as
  well, at a cost in repair buffers (`runs/clean-5.rst`).
- Sign-off does not list the spares. Its structure check finds no constant
  output, unread input or undriven net among them, and it fails an
  `[[allow]]` entry that matches no finding, so the configurations name
  `spare_c*` in a comment and relax nothing. The floorplan check holds
  their ties and open outputs.
- One fault of the mask logic, a copy that compares only two index bits,
  passes every vector folder of the locked bench but `state_index`, which
  sends state words to indexes 4 to 14 and catches a two-bit decoder at
  either level (`runs/index-1.rst`). The unit bench `make unit-mask`
  catches it too, and two more faults are unseen at the ports with written
  reasons (`runs/verif13-1.rst`).
- The partition's RTL check proves all but 22 of 13,499 compare points
  (`clean-8`). The other 22, the FMA's partial products, rest on 20,000
  random cycles.
- Three top-level mutants survive (`runs/signoff-bench-3.rst`): an FMA
  sticky bit that is never alone (a formal check finds no input that shows
  it), reserved microcode bit 51 (its SRAM output drives nothing), and extra
  queue reads whose data is never used. The last rests on simulation only.
  A second draw at the top (`--seed 2`) catches 29 of 30 on the 2.0 RTL
  (`slice-seed2-1`, `runs/mutants-4.rst`). Its survivor 27 only changes
  which eligible thread of the second partition issues first. The
  interface leaves the issue order free when a partition holds more than
  one quad, and exact credit edges in every partition (quads sent in pairs
  and fours) do not separate it from the RTL, so no test was added and it
  stays a survivor. The partition's own second draw catches 28 of 30 and
  19 of 20 (`blend-seed2-1`). Its survivors 14 and 92 change only when a
  replayed thread may fetch again, and 23 only a free thread's source word,
  which nothing reads. None was proved equivalent, and none has a test.
- `scan_en` is built as a designed tree with its slew held to 80 ps on the
  flow's estimate (`runs/slice-scan-1.rst`), but both modes hold it
  constant, so no check times the switch between shift and capture.
- The slice holds 141,648 placed cells against the requirements'
  "about 110,000", which count the synthesized logic alone (114,761).

## Release 2.0

Version 2.0 is built from commit 095de30, the commit of the closing run
`clean-8`. Later commits change the run records and index,
`runs/signoff.csv` (that run's record), the digest of its top
(`eco/rop_slice_2.0.digest.json`), the tools list, documents and pictures
only. It closes the slice at 1.111 ns (specification, section Release 2.0):
`CLEAR_MODE` in the source, the kill and retire port registers in the west
strip, a 20 ps closure margin for setup repair from the clock tree on, a
20 ps hold margin against coupling on the ingress paths, the reset and scan
budgets at 555.5 ps, and hold buffers taken back from the kill inputs on the
extracted routed top. `clean-8` gave SIGNOFF PASS for `rop_blend` (28
checks) and `rop_slice` (29 checks), with every own check passing. In the
same clone, after that run:

- DRC draws with seeds 1 to 5 passed on both layouts (`blend-drc-13` to
  `-17`, `slice-drc-13` to `-17`).
- A second fresh clone of 143639a rebuilt the top and compared equal to the
  digest of `clean-8`'s (`rebuild20-2`, `make digest-check`, 0 differences).
- `make handoff` and `make handoff-check` passed (`handoff-9`): the abstract
  equals the record of release 1.4's in every statement, and every port
  reads back within 2.1 ps of flat timing.
- `signoff run ... --release` gave SIGNOFF PASS for `rop_blend` (29
  checks, the record of `clean-8` among them, `blend-release-8`) and
  `rop_slice` (30 checks, the record among them, `slice-release-8`),
  at commit 143639a, whose build inputs are those of 095de30.

The first closing run at 1.111 ns, `clean-7` at commit 764f65e
(`runs/clean-7.rst`), had no hold trim and read +2.9 ps at the top. Its
layouts passed the same follow-up runs (`blend-drc-8` to `-12`,
`slice-drc-8` to `-12`, `rebuild20-1`, `handoff-8`, `blend-release-7`,
`slice-release-7`). A CI dry run on a clean clone of 764f65e passed 7 steps
in 414 s (`ci-dry-14`), and one of 143639a, whose code is that of
095de30, passed 7 steps in 409 s (`ci-dry-15`).

## Earlier releases

Each line names the release's commit, its closing run and hand-off, and
the command that rebuilds it. An earlier release is rebuilt without the
current locked files beside the checkout, so that sign-off judges it
against its own limits; with the 2.0 lock beside it, sign-off's lock check
reports the new period and macro power.

- Release 1.4, the signed-off 800 MHz grade, is commit ea9c41d (`clean-6`,
  `runs/clean-6.rst`, hand-off `handoff-7`): `CLEAR_MODE` at index 4 as a
  metal-only fix on the routed 1.3 top, mapped onto thirteen spare cells,
  M1 to M4 and V1 to V3 changed. `clean-6` gave SIGNOFF PASS for
  `rop_blend` (28 checks), `rop_slice` (29) and `rop_slice-metal` (31), and
  the release runs passed (`blend-release-6`, `metal-release-1`). `git
  checkout 6d19b0d`, its last commit, and `make signoff THREADS=8` rebuild
  1.3, apply the fix and sign off all three configurations against that
  commit's own limits (`r14-rebuild-2`, `runs/rebuild14-1.rst`). From
  ea9c41d itself the fix's configuration fails only sign-off's record
  check, since the record of `clean-6` was committed after it
  (`r14-rebuild-1`). The fix leaves a dead stub of M4 to M6 on the inverse
  of `clear_valid` (16 dead-end markers in the router's own check) and costs
  the tile banks' mask paths 85.9 ps at SS on the flow's extraction.

  ![M1 to M4 of the 1.4 fix's window: metal added by the fix in red, removed in blue](doc/images/rop_slice_metal_fix.png)

- Release 1.3 is commit 174759c (`clean-5`, `runs/clean-5.rst`, hand-off
  `handoff-6`): the write disable in the source, the 227 ps SRAM input
  limit and spare cells at both levels. The release runs passed
  (`blend-release-5`, `slice-release-5`). `git checkout 174759c` and `make
  signoff THREADS=8` rebuild it.
- Release 1.2 is commit 4c50bbc (`clean-4`, `runs/clean-4.rst`, hand-off
  `handoff-4`): the channel write disable as a functional ECO on the routed
  top of 1.1, from the patch `eco/write_disable.patch` of that commit.
  `git checkout 4c50bbc` and `make signoff THREADS=8` rebuild 1.1, apply the
  ECO and sign off both.
- Release 1.1 is commit c84445e (`clean-3`, `runs/clean-3.rst`, hand-off
  `handoff-3`), with a clock gate in front of every SRAM clock pin.
  `git checkout c84445e` and `make signoff THREADS=8` rebuild it.
- Release 1.0 is commit 7b87c97 (`clean-2`, `runs/clean-2.rst`, hand-off
  `handoff-2`). `git checkout 7b87c97` and `make signoff THREADS=8` rebuild
  it. Its limits files lack the power goals of 1.1, so with later locked
  files beside the checkout, sign-off's lock check reports the difference.
