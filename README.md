# Maroua-ROP

Maroua-ROP is the programmable blend engine of one render-output slice of a
mobile GPU, built in ASAP7 at 800 MHz and delivered to the chip as a hard
macro. Shaded quads arrive from the west and are blended into a 32x32 tile by
four copies of a small VLIW blend partition around a spine of tile banks, and
finished tiles stream out to the east. Release 1.4, the signed-off 800 MHz
grade, is a metal-only fix on the base layers of release 1.3: a state
register `CLEAR_MODE` lets a clear honour the channel write disable. Main is
working towards release 2.0, a 900 MHz grade (1.111 ns) of the same slice
built on new base layers, with `CLEAR_MODE` in the source. The design is
specified in
`doc/plan.rst`, with `doc/interface.rst` for the ports, packets and
instruction set, and `doc/integration.rst` for the chip team.

![Floorplan of the routed slice: four partition copies around the spine of tile banks and color queues, with the pin groups on the west and east edges](doc/images/rop_slice.png)

## Targets

The limits in `signoff/` are now those of release 2.0: a functional period
of 1.111 ns at both levels and the macro power scaled to 900 MHz. No build
at 1.111 ns has been signed off yet, so the table still gives release 1.4
at 1.25 ns. Figures from the runs named in the last column (`runs/runs.csv`, records in
`runs/`). Sign-off figures come from the rebuild of release 1.4 from a clean
checkout at commit ea9c41d (`clean-6`, `runs/clean-6.rst`, which compares
every figure with release 1.3). That run rebuilt the 1.3 layouts of both
levels equal to the digest of the 1.3 build, signed them off, applied the
metal-only fix and signed off the result (`rop_slice-metal`). Own checks ran
on the fixed slice. Figures that rest on the SRAMs' typical-only views
(timing derated 10%, power from Liberty plus the locked macro power) are
estimates.

| target | limit | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, the lock compared | clean-6 |
| top sign-off, 1.3 base layers | SIGNOFF PASS | SIGNOFF PASS, 29 checks, the lock compared | clean-6 |
| top sign-off, metal-only fix | SIGNOFF PASS | SIGNOFF PASS (`rop_slice-metal`), 31 checks, frozen, equivalence and three planted faults among them | clean-6 |
| metal-only fix, frozen | no cell added, removed, moved or resized; base layers and V4 up unchanged; at most 40 nets rerouted | 0, 0, 0, 0; unchanged; 24 nets | clean-6 |
| masks changed from 1.3 | M1 to M4, V1 to V3 | M1, V1, M2, V2, M3, V3, M4 | clean-6, against the 1.3 digest |
| setup at SS, 5% OCV, 40 ps uncertainty | at least 0 | partition +24.3 ps, top +90.2 ps with the fix (+105.2 ps without) (estimate) | clean-6 |
| hold at FF | at least 0 | partition +9.3 ps, top +6.8 ps; the fix's new paths +20.8 ps on the flow's extraction | clean-6 |
| flat setup and hold across both levels | at least 0 | +24.1 ps at SS, +6.8 ps at FF | make check-flat, clean-6 |
| partition port budgets at the top | within budget | met at SS and FF | make check-budgets, clean-6 |
| SRAM input transition at SS, all 24 SRAMs | at most 227 ps | 134.9 ps worst (register-file data); tile-bank mask pins 95.5 ps; clock pins 28.1 ps | make check-sram-slew, clean-6 |
| power on the workload at TT | at most 15 mW partition, 130 mW slice | 12.29 mW partition; 105.67 mW slice | clean-6 |
| quad rate, one-instruction program | at least 98 per 100 cycles | 100.00 | bench, workload |
| quad latency, accept to retire credit | at most 14 cycles | 13 | bench, workload |
| pixel rate at N = 2 and N = 3 | at least 95% of 4/N | 99.88% and 99.53% | bench, rate_n2 and rate_n3 |
| program timing without contention | the interface's write and credit edges | exact for 44 quads of 22 programs | bench, latency |
| insertion delay, `clk` to any flop or SRAM | at most 600 ps | 497.6 ps at SS, 279.5 ps at FF | make check-clocks, clean-6 |
| skew, partition flop to top flop or SRAM | at most 100 ps | 65.2 ps at SS, 43.2 ps at FF | make check-clocks, clean-6 |
| tile SRAM clock against the partitions' mean | no later | tile banks 32 to 42 ps before at SS, 26 to 32 ps before at FF | make check-clocks, clean-6 |
| SLVT cells | at most 32% | 8.0% partition, 1.0% top, 6.9% slice | make check-vt, clean-5; slice 6.9% in clean-6 |
| hold buffers | under 10% of cell area | 2.40% partition, 1.97% top, 2.33% slice | make check-hold, clean-5; slice 2.33% in clean-6 |
| static IR drop per rail | 0.5% partition, 2.0% top | partition 0.16%; top 0.95% on the worst rail | clean-6 |
| utilization | 54% +/- 3 on functional cells | partition 55.4% (56.0% with spares), top 51.8% (52.6% with spares), placed | floorplan check, clean-5 |
| spare cells | a cluster within about 15 um of every row point | partition 43 clusters, 516 cells, worst 15.7 um; top 62 clusters, 744 cells, worst 14.9 um; 13 of the top's in use by the fix | floorplan check, clean-6 |
| scan chains | at most 1,100 flops | partition 1,093 to 1,095; top 674 each | make check-scan, clean-6 |
| coverage | 90% lines and branches | 100% lines and branches at both levels and on the patched copy | clean-6 |
| mutants | 85% of 30, 70% of 20 control | partition 30 and 20, top 27 and 20, patched top 27 and 20; on the 2.0 RTL partition 30 and 20, top 27 and 20 | clean-6; blend-default-1, slice-default-1 |
| cells, synthesized | about 110,000 (24,000 a partition, 14,000 top) | 4 x 24,603 + 14,176 = 112,588 | clean-5 |
| cells, placed and routed | none | 4 x 28,665 + 20,269 = 134,929, and 2,808 spare cells | clean-5 |
| SRAMs | 24 | 24 (3 in each partition, 12 in the spine), 44 clock pins each behind its own gate | design |
| die area | at most 52,364 um2 (280.26 x 186.84 um) | 52,364 um2, partition 9,816.4 um2 against 9,817 | clean-5 |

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

Release 2.0, the 900 MHz grade (1.111 ns), is built and signed off from a
clean checkout, but not yet released. One run of `make signoff THREADS=8
SIGNOFF_ARGS=--record` on a fresh clone of commit 764f65e, with the locked
files beside it (`clean-7`, `runs/clean-7.rst`), took 28 minutes and gave
SIGNOFF PASS for `rop_blend` (28 checks) and `rop_slice` (29 checks), and
every own check passed, the coupling hold bound (`make check-coupling`,
+3.8 ps) and the floorplan check of the west-strip port registers among
them. Setup at SS is +6.6 ps in the partition, +2.9 ps at the top and
+19.2 ps flat; hold at FF +7.5, +8.3 and +7.4 ps. Power is 14.00 mW a
partition and 119.68 mW for the slice. DRC draws with seeds 1 to 5 passed
on both layouts, a second clean build compared equal to the committed
digest `eco/rop_slice_2.0.digest.json`, and the hand-off (`handoff-8`)
passed `make handoff-check` with an abstract equal to release 1.4's. The
`--release` runs of both levels were not run, so 2.0 is not released, and
the table below still gives release 1.4 at 1.25 ns; `runs/clean-7.rst`
compares every figure with it. The integration notes still describe 1.4.

Release 1.4 stays the signed-off 800 MHz grade. One run of `make signoff
THREADS=8 SIGNOFF_ARGS=--record` from a clean checkout of commit ea9c41d,
with the locked files of that release beside it (`clean-6`,
`runs/clean-6.rst`), took 54 minutes. It rebuilt both levels of release
1.3, whose top compared equal to the committed digest of the 1.3 build,
and gave SIGNOFF PASS for the partition `rop_blend` (28 checks) and the 1.3
top `rop_slice` (29 checks). It then made the metal-only fix and gave
SIGNOFF PASS for `rop_slice-metal` (31 checks), and every own check passed
on the fixed slice. The figures in the table come from that run.

What the sign-off rests on or leaves out, and what is still weak:

- The SRAMs have a typical-only timing view, derated 10%, so every path
  through them is an estimate. Their power is what their Liberty and the
  locked macro power state, so the power figures are estimates too.
- Sign-off's DRC samples windows: each draw checks 36 of the partition's
  108 windows and 111 of the top's 551. Three draws (`--seed` 0, 2 and 3)
  passed on each final layout of release 1.3 (`clean-5`, `blend-drc-6`,
  `blend-drc-7`, `slice-drc-6`, `slice-drc-7`) and on the fixed top
  (`clean-6`, `metal-drc-2`, `metal-drc-3`). Draws may overlap, so parts of
  each die are still unchecked, the fix's window among them unless a draw
  took it.
- The metal-only fix of 1.4 leaves a dead stub of M4 to M6 on the inverse of
  `clear_valid`, where it reached the ninth mask cone: wire from V4 up may
  not change. The router's own check (`detailed_route -check_only`) counts
  16 dead-end markers on it and 9 points where a tap's stub overlaps its
  net's old wire. Sign-off's routing, LVS and DRC checks pass the layout.
- The fix costs the tile banks' mask paths 85.9 ps at SS on the flow's
  extraction (+160.6 to +74.7 ps). They are now the top's worst paths
  there, and sign-off's top setup fell from +105.2 to +90.2 ps.
- The 227 ps SRAM input limit is set on the whole design, because the timer
  takes no limit for one pin, so every standard-cell net is held to it as
  well. At placement that took 1,608 repair buffers in place of 1,042 in the partition and 3,322 in place of 1,949 at the top, against release 1.2 (`runs/clean-5.rst`).
- Sign-off does not list the spares. Its structure check finds no constant
  output, unread input or undriven net among them, and it fails an
  `[[allow]]` entry that matches no finding, so the configurations name
  `spare_c*` in a comment and relax nothing. The floorplan check holds
  their ties and open outputs, and leaves out the thirteen that the fix of
  release 1.4 uses.
- One fault of the mask logic, a copy that compares only two index bits,
  passes every vector folder of the locked bench, since none sends a state
  word to index 4 to 14. The unit bench `make unit-mask` catches it, and
  two more faults are unseen at the ports with written reasons
  (`runs/verif13-1.rst`). The bench run `state_index`, new in 1.4, sends
  such words and catches a two-bit decoder at either level
  (`runs/index-1.rst`).
- The partition's RTL check proves all but 21 of 13,498 compare points.
  The other 21, the FMA's partial products, rest on 20,000 random cycles.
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
- Coupling delay is not timed by the flow or sign-off. A bound, every
  coupling capacitance counted twice for setup at SS and not at all for
  hold at FF, gives -12.9 ps setup and -16.3 ps hold on the flat slice of
  release 1.4 (`coupling-2`, `runs/coupling-1.rst`): the coupling on the
  worst setup paths exceeds the 40 ps uncertainty. The bound leaves out
  coupling between a partition's wires and the top's wires over it, which
  neither level's extraction holds, and it has no timing windows. The
  router's crosstalk repair is off (row D9 of the design review).
- Hold at FF is +6.8 ps at the top and in flat timing. The top repairs
  hold to 10 ps, as the partition does, and to 20 ps on its input ports,
  whose reference register moves between the flow's estimate and
  extraction (`runs/slice-hold-1.rst`).
- `scan_en` is built as a designed tree with its slew held to 80 ps on the
  flow's estimate (`runs/slice-scan-1.rst`), but both modes hold it
  constant, so no check times the switch between shift and capture.
- The slice holds 134,929 placed cells against the requirements'
  "about 110,000", which count the synthesized logic alone (112,588).

## Release 1.4

Version 1.4 is built from commit ea9c41d, the commit of the closing run
`clean-6`. Later commits change documents, run records, the run index, the
picture script and its make target only. It adds the state register
`CLEAR_MODE` at index 4 as a metal-only fix on the routed 1.3 top
(specification, section Release 1.4): the change is `eco/masked_clear.patch` on a copy of the
sources, and the stage maps it onto thirteen spare cells of the top,
routes only M1 to M4 and checks its start against the digest of the 1.3
build. `clean-6` gave SIGNOFF PASS for `rop_blend` (28 checks), `rop_slice`
(29) and `rop_slice-metal` (31), with every own check passing.
DRC draws with seeds 2 and 3 passed on the fixed top (`metal-drc-2`,
`metal-drc-3`). The hand-off views come from `make handoff` on its layouts
(`handoff-7`): the GDS, netlist, SPEF and models of the fixed top, the 1.3
build's abstract and the list of changed masks (M1 to M4, V1 to V3), and
`make handoff-check` passes, every port within 4.2 ps of flat timing.
`signoff run ... --release` gave SIGNOFF PASS for `rop_blend` (29 checks)
and `rop_slice-metal` (32 checks, the record of `clean-6` among them) on
the `clean-6` layouts, in the clean clone, one run at a time after the
closing run (`blend-release-6`, `metal-release-1`). A CI dry run on a clean
clone of ea9c41d passed 8 steps in 7 min 32 s (`ci-dry-9`), and one of
31ade5c in 7 min 43 s (`ci-dry-10`).

![M1 to M4 of the fix's window: metal added by the fix in red, removed in blue](doc/images/rop_slice_metal_fix.png)

## Release 1.3

Version 1.3 is built from commit 174759c, the commit of the closing run
`clean-5`. Later commits change documents, run records, pictures, the
own-check selftest and the hand-off's make rules and read-back (the spare
tables and the shift-mode models, fdd4614 and f3508f0) only. It moves the write disable into the source (the
top's `rop_write_mask` and the tile banks' mask wrapper, with the reference
model and the bench run `write_disable`), sets a 227 ps transition limit on
both modes of both levels, and places spare-cell clusters on a 15 um grid
at both levels (specification, section Release 1.3). The hand-off views
come from `make handoff` on its layouts (`handoff-6`), and `make
handoff-check` passes on them, every port within 4.2 ps of flat timing.
The first hand-off, `handoff-5`, failed that check by 7.4 ps at
`scan_in[0]` in shift mode, because a scan flop's setup at its scan input
depends on `scan_en` and the top's models were written from the functional
constraints alone. The hand-off now holds a top model for each mode. `signoff run ...
--release` gave SIGNOFF PASS for `rop_blend` (29 checks) and `rop_slice`
(30 checks, the record of `clean-5` among them) on the `clean-5` layouts,
in the clean clone, one run at a time after the closing run
(`blend-release-5`, `slice-release-5`). A CI dry run on a clean clone of
9b652b8 passed 7 steps in 6 min 23 s (`ci-dry-8`).

## Earlier releases

- Release 1.4 is commit ea9c41d (`clean-6`, `runs/clean-6.rst`, hand-off
  `handoff-7`): `CLEAR_MODE` as a metal-only fix on the 1.3 top. `git
  checkout 6d19b0d`, its last commit, and `make signoff THREADS=8`, without
  the current locked files beside the checkout, rebuild 1.3, apply the fix
  and sign off all three configurations against that commit's own limits
  (`r14-rebuild-2`, `runs/rebuild14-1.rst`). From ea9c41d itself the fix's
  configuration fails only sign-off's record check, since the record of
  `clean-6` was committed after it (`r14-rebuild-1`). With the 2.0 lock
  beside the checkout, sign-off's lock check reports the new period and
  macro power.
- Release 1.3 is commit 174759c (`clean-5`, `runs/clean-5.rst`, hand-off
  `handoff-6`): the write disable in the source, the 227 ps SRAM input
  limit and spare cells at both levels. `git checkout 174759c` and `make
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
