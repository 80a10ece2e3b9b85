# Maroua-ROP

Maroua-ROP is the programmable blend engine of one render-output slice of a
mobile GPU, built in ASAP7 at 800 MHz and delivered to the chip as a hard
macro. Shaded quads arrive from the west and are blended into a 32x32 tile by
four copies of a small VLIW blend partition around a spine of tile banks, and
finished tiles stream out to the east. The design is specified in
`doc/plan.rst`, with `doc/interface.rst` for the ports, packets and
instruction set, and `doc/integration.rst` for the chip team.

![Floorplan of the routed slice: four partition copies around the spine of tile banks and color queues, with the pin groups on the west and east edges](doc/images/rop_slice.png)

## Targets

Figures from the runs named in the last column (`runs/runs.csv`, records in
`runs/`). Sign-off figures come from the rebuild from a clean checkout at
commit 7b87c97 (`clean-2`, `runs/clean-2.rst`). Figures that rest on the
SRAMs' typical-only timing view (derated 10%) are estimates.

| target | limit | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | clean-2 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | clean-2 |
| setup at SS, 5% OCV, 40 ps uncertainty | at least 0 | partition +18.3 ps, top +65.7 ps (estimate) | clean-2 |
| hold at FF | at least 0 | partition +7.8 ps, top +14.8 ps | clean-2 |
| flat setup and hold across both levels | at least 0 | +33.3 ps at SS, +7.8 ps at FF | make check-flat, clean-2 |
| partition port budgets at the top | within budget | met at SS and FF | make check-budgets, clean-2 |
| quad rate, one-instruction program | at least 98 per 100 cycles | 100.00 | bench, workload |
| quad latency, accept to retire credit | at most 14 cycles | 13 | bench, workload |
| pixel rate at N = 2 and N = 3 | at least 95% of 4/N | 99.88% and 99.53% | bench, rate_n2 and rate_n3 |
| program timing without contention | the interface's write and credit edges | exact for 44 quads of 22 programs | bench, latency |
| insertion delay, `clk` to any flop or SRAM | at most 600 ps | 483.2 ps at SS, 272.9 ps at FF | make check-clocks, clean-2 |
| skew, partition flop to top flop or SRAM | at most 100 ps | 57.7 ps at SS, 39.9 ps at FF | make check-clocks, clean-2 |
| tile SRAM clock against the partitions' mean | no later | 14 to 33 ps before at SS, 11 to 25 ps before at FF | make check-clocks, clean-2 |
| SLVT cells | at most 32% | 9.6% partition, 2.7% top, 8.5% slice | make check-vt, clean-2 |
| hold buffers | under 10% of cell area | 2.46% partition, 6.72% top, 3.16% slice | make check-hold, clean-2 |
| static IR drop per rail | 0.5% partition, 2.0% top | partition 0.29%; top 1.74% VDD, 1.54% VSS | clean-2 |
| power on the workload | none | 172.5 mW at TT: 4 x 22.99 mW partitions, 72.6 mW top SRAMs, 8.0 mW top cells | clean-2 |
| utilization | 54% partition, 54% top | 54.8% and 50.6% placed (top outside 54 +/- 3, see Status); 56.5% and 53.3% routed | floorplan check, clean-2 |
| scan chains | at most 1,100 flops | 4 x 1,084 a partition, 6 x 663 top | make check-scan, clean-2 |
| coverage | 90% lines and branches | 100% lines and branches at both levels | clean-2 |
| mutants | 85% of 30, 70% of 20 control | partition 30 and 20, top 27 and 20 | clean-2 |
| cells, synthesized | about 110,000 (24,000 a partition, 14,000 top) | 4 x 24,503 + 14,074 = 112,086 | clean-2 |
| cells, placed and routed | none | 4 x 27,962 + 21,581 = 133,429 | make cell-origins, clean-2 |
| SRAMs | 24 | 24 (3 in each partition, 12 in the spine) | design |
| die area | at most 52,364 um2 (280.26 x 186.84 um) | 52,364 um2, partition 9,816.4 um2 against 9,817 | clean-2 |

## Build and test

```
make test                      # what CI runs (.ci/run): bench, coverage, mutants, early sign-off,
                               # partition through global placement, equivalence, floorplan check
make model                     # Murphi models of the tag protocol and the dispatcher, outside CI
make LEVEL=rop_blend place     # synthesis, floorplan, grid, scan, placement of one level
make LEVEL=rop_blend finish    # clock tree, routing, final database, DEF and GDS
make own-checks                # the project's own checks on the final netlists
make signoff                   # every level to GDS, then the sign-off command and own checks
make handoff                   # the views for chip integration in build/handoff
make handoff-check             # reads the hand-off back as the chip team would
make LEVEL=rop_slice image     # the floorplan picture above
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
and KLayout merges the GDS.

## Status

Signed off. One run of `make signoff THREADS=8 SIGNOFF_ARGS=--record` from
a clean checkout of commit 7b87c97 (`clean-2`, `runs/clean-2.rst`) gave
SIGNOFF PASS for the partition `rop_blend` (27 checks) and for the top
`rop_slice` (28 checks), and every own check passed in it. The figures above
come from that run. `signoff/pending` holds one row of the project's own,
the top's placed utilization below. The RTL is frozen at commit 98946f8
(see the specification, section RTL freeze).

What the sign-off rests on or leaves out, and what is still weak:

- The SRAMs have a typical-only timing view, derated 10%, so every path
  through them is an estimate.
- Sign-off's DRC samples windows: each draw checks 36 of the partition's
  108 windows and 111 of the top's 551. Three draws (`--seed` 0, 2 and 3)
  passed on each final layout (`clean-2`, `blend-drc-2`, `blend-drc-3`,
  `slice-drc-2b`, `slice-drc-3`). Draws may overlap, so parts of each die
  are still unchecked.
- The partition's RTL check proves 4,311 of 4,335 register next states. The
  other 24, the FMA's partial products, rest on 64 random runs of 20,000
  cycles.
- Three top-level mutants survive (`runs/signoff-bench-3.rst`): an FMA
  sticky bit that is never alone (a formal check finds no input that shows
  it), reserved microcode bit 51 (its SRAM output drives nothing), and extra
  queue reads whose data is never used. The last rests on simulation only.
- The top's placed utilization is 50.6%, outside the floorplan check's
  54% +/- 3. The die is fixed by the partition outline, the 1.5:1 ratio and
  the spine's macro columns, so the top's own area cannot shrink, and its
  utilization fell as repair buffers that no limit asks for were taken out.
  It is 53.3% routed. The outline is frozen, so the check is a listed miss
  for the top (CI runs it on the partition, which passes at 54.8%).
- No crosstalk (coupling) delay analysis was run, in the flow or in
  sign-off. The router's crosstalk repair is off (row D9 of the design
  review), and the 40 ps setup uncertainty is the only allowance for
  coupling.
- Hold at FF is +14.8 ps at the top and +7.8 ps in flat timing. The top
  keeps a 20 ps hold margin because its input ports lost 9 ps between the
  flow's estimate and extraction.
- The slice holds 133,429 placed cells against the requirements' "about
  110,000", which count the synthesized logic alone (112,086).

## Release 1.0

Version 1.0 is built from commit 7b87c97, the commit of the closing run
`clean-2`. Later commits change documents and run records only. The
hand-off views come from `make handoff` on its layouts (`handoff-2`,
`runs/handoff-1.rst` for how they are read back), and `make handoff-check`
passes on them. `signoff run signoff/NAME.toml --release` gave SIGNOFF
PASS for `rop_blend` (28 checks) and for `rop_slice` (29 checks, the record
of `clean-2` among them) on the same layouts, in the clean clone, one run at
a time after the closing run (`blend-release-2`, `slice-release-2`). A first
pair of release runs, which a script started too early beside the closing
run's own sign-off, had given the same verdicts (`runs/clean-2.rst`). One target of the project's own stays open: the top's placed
utilization (50.6% against 54% +/- 3), for the reason above.
