# Maroua-ROP

Maroua-ROP is the programmable blend engine of one render-output slice of a
mobile GPU, built in ASAP7 at 800 MHz and delivered to the chip as a hard
macro. Shaded quads arrive from the west and are blended into a 32x32 tile by
four copies of a small VLIW blend partition around a spine of tile banks, and
finished tiles stream out to the east. Release 1.2 adds a per-channel write
disable to the blend state, made as an ECO on the routed top of release
1.1. The design is specified in
`doc/plan.rst`, with `doc/interface.rst` for the ports, packets and
instruction set, and `doc/integration.rst` for the chip team.

![Floorplan of the routed slice: four partition copies around the spine of tile banks and color queues, with the pin groups on the west and east edges](doc/images/rop_slice.png)

## Targets

Figures from the runs named in the last column (`runs/runs.csv`, records in
`runs/`). Sign-off figures come from the rebuild of release 1.2 from a clean
checkout at commit 4c50bbc (`clean-4`, `runs/clean-4.rst`): release 1.1
rebuilt and signed off, the ECO applied to its routed top, and the ECO's
configuration signed off. Top figures are those of the ECO's layout, and
the partition is the one of 1.1. Figures that rest on the SRAMs'
typical-only views (timing derated 10%, power from Liberty plus the locked
macro power) are estimates.

| target | limit | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, the lock compared | clean-4 |
| top sign-off, release 1.1 | SIGNOFF PASS | SIGNOFF PASS, 29 checks, the lock compared | clean-4 |
| top sign-off, release 1.2 ECO (`rop_slice-eco`) | SIGNOFF PASS | SIGNOFF PASS, 30 checks, the lock compared | clean-4 |
| ECO: cells moved, removed, added | 0, 0, at most 150 | 0, 0, 129 | clean-4 |
| ECO: worst tile-bank mask pin at SS | 227 ps slew | 146.4 ps slew, 82.3 fF, setup +212.5 ps, hold +40.6 ps | ECO stage, clean-4 |
| setup at SS, 5% OCV, 40 ps uncertainty | at least 0 | partition +35.1 ps, top +117.4 ps (estimate) | clean-4 |
| hold at FF | at least 0 | partition +8.1 ps, top +6.7 ps | clean-4 |
| flat setup and hold across both levels | at least 0 | +40.4 ps at SS, +7.3 ps at FF | make check-flat, clean-4 |
| partition port budgets at the top | within budget | met at SS and FF | make check-budgets, clean-4 |
| power on the workload at TT | at most 15 mW partition, 130 mW slice | 12.09 mW partition; 104.7 mW slice (4 x 12.09 mW partitions, 56.3 mW top) | clean-4 |
| quad rate, one-instruction program | at least 98 per 100 cycles | 100.00 | bench, workload |
| quad latency, accept to retire credit | at most 14 cycles | 13 | bench, workload |
| pixel rate at N = 2 and N = 3 | at least 95% of 4/N | 99.88% and 99.53% | bench, rate_n2 and rate_n3 |
| program timing without contention | the interface's write and credit edges | exact for 44 quads of 22 programs | bench, latency |
| insertion delay, `clk` to any flop or SRAM | at most 600 ps | 458.5 ps at SS, 266.8 ps at FF | make check-clocks, clean-4 |
| skew, partition flop to top flop or SRAM | at most 100 ps | 45.0 ps at SS, 30.3 ps at FF | make check-clocks, clean-4 |
| tile SRAM clock against the partitions' mean | no later | 23 to 31 ps before at SS, 16 to 21 ps before at FF | make check-clocks, clean-4 |
| SLVT cells | at most 32% | 11.7% partition, 3.5% top, 10.5% slice | make check-vt, clean-4 |
| hold buffers | under 10% of cell area | 2.34% partition, 2.00% top, 2.29% slice | make check-hold, clean-4 |
| static IR drop per rail | 0.5% partition, 2.0% top | partition 0.13%; top 0.93% on the worst rail | clean-4 |
| utilization | 54% partition, 54% top | 54.8% and 50.8% placed (top of 1.1, outside 54 +/- 3, see Status); 56.3% and 51.3% routed. The ECO adds 16.1 um2 of cells to the top (0.5%) | floorplan check, clean-4 |
| scan chains | at most 1,100 flops | 4 x 1,084 a partition; top 663 to 669 (chain 4) | make check-scan, clean-4 |
| coverage | 90% lines and branches | 100% lines and branches at both levels and on the ECO's RTL | clean-4 |
| mutants | 85% of 30, 70% of 20 control | partition 30 and 20, top 27 and 20, ECO's top 27 and 20 | clean-4 |
| cells, synthesized | about 110,000 (24,000 a partition, 14,000 top) | 4 x 24,619 + 14,107 = 112,583 (1.2 RTL) | clean-4 |
| cells, placed and routed | none | 4 x 28,017 + 19,643 = 131,711 | clean-4 |
| SRAMs | 24 | 24 (3 in each partition, 12 in the spine), 44 clock pins each behind its own gate | design |
| die area | at most 52,364 um2 (280.26 x 186.84 um) | 52,364 um2, partition 9,816.4 um2 against 9,817 | clean-4 |

## Build and test

```
make test                      # what CI runs (.ci/run): bench, coverage, mutants, the ECO's bench,
                               # early sign-off, partition through global placement, equivalence,
                               # floorplan check
make model                     # Murphi models of the tag protocol and the dispatcher, outside CI
make LEVEL=rop_blend place     # synthesis, floorplan, grid, scan, placement of one level
make LEVEL=rop_blend finish    # clock tree, routing, final database, DEF and GDS
make own-checks                # the project's own checks on the final netlists
make signoff                   # release 1.1 to GDS and signed off, then the 1.2 ECO, its
                               # sign-off, and the own checks on the final slice
make eco                       # the 1.2 patch on a copy, its synthesis and the ECO on the routed top
make eco-bench                 # the ECO configuration's design and bench checks (CI)
make eco-image                 # the floorplan picture above, from the ECO's layout
make handoff                   # the views for chip integration in build/handoff
make handoff-check             # reads the hand-off back as the chip team would
make report-gates              # SRAM clock pins and gates: arrival, gate delay, enable slack
make check-power-groups        # sign-off power split by SRAM group
```

Build output goes under `build/`, which is never committed. A stage is redone
only when the content of its inputs changes.

## Tools

The project needs the sign-off command `signoff`, which judges every level
against the limits in `signoff/`. Synthesis, place and route, simulation and
equivalence run on the tools listed, with versions and the step each one
runs, in `tools/README.rst`. The protocol models need the Murphi model
checker `rumur` (Debian package), the reference model needs Python 3.11 with
pytest, Verilator builds the testbench, OpenROAD draws the layout pictures
and KLayout merges the GDS. GNU patch applies the release 1.2 patch to its
copy of the sources.

## Status

Release 1.2 is signed off. One run of `make signoff THREADS=8
SIGNOFF_ARGS=--record` from a clean checkout of commit 4c50bbc, with the
locked files beside it (`clean-4`, `runs/clean-4.rst`), rebuilt release 1.1
and gave SIGNOFF PASS for the partition `rop_blend` (28 checks) and the 1.1
top `rop_slice` (29 checks), then applied the ECO and gave SIGNOFF PASS for
the ECO's configuration `rop_slice-eco` (30 checks, the frozen layout and
its goals among them). Every own check passed on the ECO's slice. The
figures above come from that run. `signoff/pending` holds one row of the
project's own, the top's placed utilization below. The RTL was frozen at
commit 98946f8 and changed once since, for the SRAM clock gates of release
1.1. The write disable of release 1.2 is a patch on a copy of the sources
(`eco/write_disable.patch`), so the frozen RTL still builds release 1.1.

What the sign-off rests on or leaves out, and what is still weak:

- The SRAMs have a typical-only timing view, derated 10%, so every path
  through them is an estimate. Their power is what their Liberty and the
  locked macro power state, so the power figures are estimates too.
- Sign-off's DRC samples windows: each draw checks 36 of the partition's
  108 windows and 111 of the top's 551. Three draws (`--seed` 0, 2 and 3)
  passed on each final layout of release 1.1 (`clean-3`, `blend-drc-4`,
  `blend-drc-5`, `slice-drc-4`, `slice-drc-5`). The ECO's layout had the
  default draw only (`clean-4`). Draws may overlap, so parts of each die
  are still unchecked.
- The SRAM views give their inputs a 227 ps transition limit only as the
  library's default, which neither the timer nor sign-off applies to macro
  pins. The ECO holds its mask pins to it (146.4 ps), but the tile banks'
  data pins of 1.1 reach 308.8 ps at SS and stay as they are in the frozen
  layout (review row D16, `runs/eco-1.rst`).
- The ECO copies 29 cells of logic that the 1.1 top already has, so that no
  existing cell changes, and the 512 tie cells that held the mask pins high
  stay in place with nothing to drive.
- The partition's RTL check proves all but 20 of 13,457 compare points.
  The other 20, the FMA's partial products, rest on 20,000 random cycles.
- Three top-level mutants survive (`runs/signoff-bench-3.rst`): an FMA
  sticky bit that is never alone (a formal check finds no input that shows
  it), reserved microcode bit 51 (its SRAM output drives nothing), and extra
  queue reads whose data is never used. The last rests on simulation only.
  A fourth, an inverted bit of the retired tag, is proved harmless within
  sign-off's time in `clean-3`, but on a busy machine the proof was not
  settled and it counted as a survivor, which leaves the top at the bar
  of 26 of 30 (`runs/clean-3.rst`).
- The top's placed utilization is 50.8%, outside the floorplan check's
  54% +/- 3. The die is fixed by the partition outline, the 1.5:1 ratio and
  the spine's macro columns, so the top's own area cannot shrink, and its
  utilization fell as repair buffers that no limit asks for were taken out.
  It is 51.3% routed. The outline is frozen, so the check is a listed miss
  for the top (CI runs it on the partition, which passes at 54.8%).
- No crosstalk (coupling) delay analysis was run, in the flow or in
  sign-off. The router's crosstalk repair is off (row D9 of the design
  review), and the 40 ps setup uncertainty is the only allowance for
  coupling.
- Hold at FF is +6.7 ps at the top and +7.3 ps in flat timing. The top
  repairs hold to 10 ps, as the partition does, and to 20 ps on its input
  ports, whose reference register moves between the flow's estimate and
  extraction (`runs/slice-hold-1.rst`).
- `scan_en` is built as a designed tree with its slew held to 80 ps on the
  flow's estimate (`runs/slice-scan-1.rst`), but both modes hold it
  constant, so no check times the switch between shift and capture.
- The slice holds 131,711 placed cells against the requirements' "about
  110,000", which count the synthesized logic alone (112,583).

## Release 1.2

Version 1.2 is built from commit 4c50bbc, the commit of the closing run
`clean-4`. Later commits change documents, run records, the picture target,
the tools' README and one make rule (00e0b91, which stops `make handoff`
from remaking the ECO's copy) only. It adds the channel write disable `CTRL[18:15]`
(interface, section Channel write disable) as a functional ECO on the routed
top of 1.1: the patch in `eco/` is applied to a copy of the sources, the
patched RTL is synthesized as the reference, and `flow/eco.tcl` places the
new logic in free rows around the locked 1.1 layout (`make eco`). The
partition is untouched. The ECO's frozen figures in `clean-4`: 129 cells
added against a ceiling of 150, none moved, removed or resized, 920 nets
rerouted (sign-off's count), the spine placed at 37.7% of its free area in
place of 37.4%. The patched bench adds the run `write_disable` in place of
the fourth random seed, and every fault planted in the mask logic fails it.

The hand-off views come from `make handoff` on the ECO's layout
(`handoff-4`, `runs/handoff-4.rst`), and `make handoff-check` passes on
them. `signoff run ... --release` gave SIGNOFF PASS for `rop_blend` (29
checks) and for `rop_slice-eco` (31 checks, the record of `clean-4` among
them) on the `clean-4` layouts, in the clean clone, one run at a time after
the closing run (`blend-release-4`, `eco-release-1`). A CI dry run on a
clean clone of 86477a9 passed in 6 min 39 s (`ci-dry-6`). What stays open is the
top's placed utilization and the weaknesses listed above.

## Release 1.1

Version 1.1 is commit c84445e (`clean-3`, `runs/clean-3.rst`, hand-off
`handoff-3`). `git checkout c84445e` and `make signoff THREADS=8` rebuild
it, and `make LEVEL=rop_slice finish` at any later commit rebuilds the same
top, which is the start of the 1.2 ECO (`clean-4`). It put a clock gate in
front of every SRAM clock pin, built the `scan_en` tree by design, and
repaired the top's hold to the partition's 10 ps.

## Release 1.0

Version 1.0 is commit 7b87c97 (`clean-2`, `runs/clean-2.rst`, hand-off
`handoff-2`). `git checkout 7b87c97` and `make signoff THREADS=8` rebuild it.
Its limits files are those of 1.0, without the power goals of 1.1, so with
the locked files of 1.1 beside the checkout, sign-off's lock check reports
the difference.
