# Maroua-ROP

Maroua-ROP is the programmable blend engine of one render-output slice of a
mobile GPU, built in ASAP7 and delivered to the chip as a hard macro. Shaded
quads arrive from the west and are blended into a 32x32 tile by four copies
of a small VLIW blend partition (`rop_blend`) around a spine of tile banks
in the top level (`rop_slice`), and finished tiles stream out to the east.
Release 2.0 is the 900 MHz grade (1.111 ns) and a drop-in for the 800 MHz
part of release 1.4, with the same function, pins, outline and floorplan.
The design is specified in `doc/plan.rst`, the ports, packets and
instruction set in `doc/interface.rst`, and the chip team's notes are in
`doc/integration.rst`.

![Routed slice: four partition copies around the spine of tile banks and color queues, pins on the west and east edges](doc/images/rop_slice.png)

## Targets

The limits stand in `signoff/`, and every figure names its run
(`runs/runs.csv`, records in `runs/`). Timing through an SRAM and every
power and drop figure rest on the SRAMs' typical-only views and are
estimates.

| target | limit | 2.0 (base) | run | 2.1 (compact) |
|---|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS, 28 checks; 29 in the release run | clean-8; blend-release-8 | PASS, 28 checks (clean-9) |
| top sign-off | SIGNOFF PASS | PASS, 29 checks; 30 in the release run | clean-8; slice-release-8 | PASS, 29 checks (clean-9) |
| setup at SS, 5% OCV, 40 ps uncertainty | at least 0 | partition +6.6 ps (`tile_rd_data[42]`), top +14.4 ps (`kill_tag[4]`), estimate | clean-8 | partition +29.9 ps (`scan_in[3]`), top +9.2 ps (`kill_tag[5]`), estimate (clean-9) |
| hold at FF | at least 0 | partition +7.5 ps, top +8.3 ps | clean-8 | partition +8.1 ps, top +7.2 ps (clean-9) |
| flat setup and hold, both modes | at least 0 | +28.9 ps at SS, +7.4 ps at FF | clean-8, make check-flat | +15.4 ps at SS, +7.2 ps at FF (clean-9) |
| flat hold at FF, coupling left out | at least 0 everywhere, both modes | +3.8 ps | clean-8, make check-coupling | +2.0 ps (clean-9) |
| partition port budgets at the top | within budget | met at SS and FF | clean-8, make check-budgets | met at SS and FF (clean-9) |
| top port budgets | 560 ps fragment, 810 ps kill and retire, 500 ps resolve, 555.5 ps reset and scan | met, kill inputs by 14.4 ps (10.2 ps on the hand-off's views) | clean-8; handoff-9 | met, kill inputs by 9.2 ps (5.6 ps on the hand-off's views, handoff21-1) |
| SRAM input transition at SS, 24 SRAMs | at most 227 ps | 124.9 ps (microcode write data), clock pins 28.7 ps | clean-8, make check-sram-slew | 113.4 ps (clean-9) |
| power on the workload at TT | 15 mW partition, 130 mW slice | 14.00 mW, 119.68 mW, estimate | clean-8 | 13.96 mW, 119.51 mW, estimate (clean-9) |
| quad rate, one-instruction program | at least 98 per 100 cycles | 100.00 | clean-8, bench workload | 100.00 (clean-9) |
| quad latency, accept to retire credit | at most 14 cycles | 13 | clean-8, bench workload | 13 (clean-9) |
| pixel rate at N = 2 and N = 3 | at least 95% of 4/N | 99.88%, 99.53% | clean-8, bench rate_n2, rate_n3 | 99.88%, 99.53% (clean-9) |
| program timing without contention | the interface's write and credit edges | exact for 44 quads of 22 programs | clean-8, bench latency | exact, as 2.0 (clean-9) |
| insertion delay, `clk` to any flop or SRAM | at most 600 ps | 492.5 ps at SS, 283.2 ps at FF | clean-8, make check-clocks | 554.3 ps at SS, 317.5 ps at FF (clean-9) |
| skew, partition flop to top flop or SRAM | at most 100 ps | 64.8 ps at SS, 49.3 ps at FF | clean-8, make check-clocks | 57.4 ps at SS, 40.4 ps at FF (clean-9) |
| tile SRAM clock against the partitions' mean | no later | 17 to 46 ps before at SS, 19 to 37 ps before at FF | clean-8, make check-clocks | 18 to 29 ps before at SS, 17 to 21 ps before at FF (clean-9) |
| SLVT cells | at most 32% | partition 18.5%, top 7.6%, slice 16.7% | clean-8, make check-vt | partition 19.8%, top 6.6%, slice 17.7% (clean-9) |
| hold buffers | under 10% of cell area | partition 2.53%, top 4.47%, slice 2.86% | clean-8, make check-hold | partition 2.87%, top 5.13%, slice 3.24% (clean-9) |
| static IR drop per rail | 0.5% partition, 2.0% top | 0.14%, 1.08% on VDD, estimate | clean-8 | 0.112%, 1.25%, estimate (clean-9) |
| utilization, functional cells | 54% +/- 3 (compact partition: 66.2%, set by its site) | partition 56.1% (56.8% with spares), top 51.9% (52.6%) | clean-8, floorplan check | partition 66.1% (66.8% with spares), top 54.1% (54.8%) (clean-9) |
| spare cells | a cluster within about 15 um of every row point | partition 43 clusters, 516 cells, worst 15.7 um; top 62, 744, 14.9 um | clean-8, floorplan check | partition 39 clusters, 468 cells, worst 14.9 um; top 55, 660, 16.7 um (clean-9) |
| scan chains | at most 1,100 flops | partition 1,093 to 1,095, top 670 to 675 | clean-8, make check-scan | partition 1,092 to 1,094, top 673 (clean-9) |
| coverage | 90% lines and branches | 100% at both levels | clean-8 | 100% at both levels (clean-9) |
| mutants | 85% of 30, 70% of 20 control | partition 30 and 20, top 27 and 20 | clean-8 | partition 30 and 20, top 27 and 20 (clean-9) |
| cells, synthesized | about 110,000 (24,000 a partition, 14,000 top) | 4 x 25,141 + 14,197 = 114,761 | clean-8 | the 2.0 netlists |
| cells, placed and routed | none | 4 x 29,702 + 22,840 = 141,648, 2,808 spares among them | clean-8 | 4 x 30,159 + 22,724 = 143,360, 2,532 spares among them (clean-9) |
| SRAMs | 24 | 24 (3 a partition, 12 in the spine), a gate on each of the 44 clock pins | design | 24, as 2.0 |
| die area | top 52,364 um2 (280.26 x 186.84 um), partition 9,817 um2; compact 46,025 and 8,400 um2 | 52,364 um2, partition 9,816.4 um2 | clean-8 | 45,917 um2 (262.44 x 174.96 um), partition 8,355 um2 (clean-9) |
| abstract | 2.0: the LEF of 1.4 in every statement; compact: its own record | equal to 1.4's record | handoff-9, make handoff-check | equal to its own record (handoff21-2, make handoff-check OUTLINE=compact) |

What these figures rest on, what sign-off leaves out and where the margins
are thin is set out in [doc/signoff_scope.rst](doc/signoff_scope.rst).

## Build and test

```
make test                    # what CI runs (.ci/run)
make model                   # the Murphi models, outside CI
make LEVEL=rop_blend place   # one level through synthesis, floorplan and placement
make LEVEL=rop_blend finish  # on to clock tree, routing, DEF and GDS
make signoff                 # every level to GDS and signed off, then the own checks
make own-checks              # the own checks on the final layouts
make digest-check            # the routed top against eco/rop_slice_2.0.digest.json
make handoff handoff-check   # the integration views in build/handoff, read back
make metal METAL_PATCH=...   # a metal-only fix on the top's spares (flow/metal.mk)
make eco ECO_PATCH=... ECO_CONFIG=... ECO_PINS=...  # a functional ECO on the routed top
```

`OUTLINE=compact` on a level's targets (for example
`make LEVEL=rop_blend OUTLINE=compact place`) picks the compact outline's
settings and builds the levels `rop_blend_compact` and `rop_slice_compact` in
`build/rop_blend_compact` and `build/rop_slice_compact`. The default,
`OUTLINE=base`, builds release 2.0. Build output goes under `build/`, which
is never committed, and a stage is redone only when the content of its
inputs changes.

## Tools

The project needs the sign-off command `signoff`, which judges every level
against the limits in `signoff/`, and a level is signed off only when it
reports SIGNOFF PASS. Synthesis, place and route, simulation and equivalence
run on the tools listed in `tools/README.rst`, with their versions and the
step each one runs. Open tools do the rest: `rumur` (Debian package) for the
protocol models, Python 3.11 with pytest for the reference model, Verilator
for the benches, OpenROAD for the pictures, KLayout for the GDS merge,
digests and metal-fix picture, and GNU patch for ECO sources.

## Status

Release 2.0 is signed off at 1.111 ns (`clean-8`, `runs/clean-8.rst`) and
stays the released part. For release 2.1, `make signoff THREADS=8
SIGNOFF_ARGS=--record` on a fresh clone of 5377ca7 with empty build and
home folders and the lock beside it (`clean-9`, 120 minutes) gave SIGNOFF
PASS for `rop_blend` (28), `rop_slice` (29), `rop_blend_compact` (28) and
`rop_slice_compact` (29). The own checks passed on both slices, but in that
run the compact slice's flat checks read the 2.0 netlists (a Makefile fault,
fixed after it). The compact layouts of `clean-9` are byte-identical to those
on which `make OUTLINE=compact own-checks` passed every own check
(`own21-1`). A clean run with the fix, the hand-off of both outlines from
`clean-9`'s layouts and the compact release runs have not been run, so 2.1
is not released.

## Releases

An earlier release is rebuilt without the current locked files beside the
checkout, so that sign-off judges it against its own limits. With the 2.0
lock beside it, the lock check reports the new period and macro power.

- **2.1** (compact, not released): closing run `clean-9` at 5377ca7; DRC seeds 1 to 5 passed on both compact layouts (`blend-compact-drc-1` to `-5`, `slice-compact-drc-1` to `-5`); a second build of the compact top equal to `eco/rop_slice_compact_2.1.digest.json` (`rebuild21-2`); the 2.0 top equal to its digest in `clean-9`.
- **2.0**, 900 MHz: commit 095de30, `clean-8`. `CLEAR_MODE` in the source, kill and retire port registers in the west strip, a 20 ps closure margin, a 20 ps coupling hold margin on the ingress paths, 555.5 ps reset and scan budgets, hold trim on the kill inputs. Later commits touch only run records (`runs/signoff.csv` among them), the digest, the tools list, documents and pictures. Passed after `clean-8`: DRC seeds 1 to 5 (`blend-drc-13` to `blend-drc-17`, `slice-drc-13` to `slice-drc-17`), a rebuild from 143639a, whose build inputs are those of 095de30, equal to the digest (`rebuild20-2`), the hand-off check (`handoff-9`, LEF equal to 1.4's record, ports within 2.1 ps of flat timing), the release runs at 143639a with 29 and 30 checks (`blend-release-8`, `slice-release-8`) and a CI dry run of 143639a, 7 steps in 409 s (`ci-dry-15`). The first closing run, `clean-7` at 764f65e (`runs/clean-7.rst`), had no hold trim and passed the same follow-ups (`blend-drc-8` to `blend-drc-12`, `slice-drc-8` to `slice-drc-12`, `rebuild20-1`, `handoff-8`, `blend-release-7`, `slice-release-7`) and a CI dry run, 7 steps in 414 s (`ci-dry-14`).
- **1.4**, 800 MHz: commit ea9c41d, `clean-6` (`runs/clean-6.rst`), hand-off `handoff-7`. `CLEAR_MODE` at index 4 as a metal-only fix on the routed 1.3 top, on thirteen spares, M1 to M4 and V1 to V3. SIGNOFF PASS for `rop_blend` (28), `rop_slice` (29) and `rop_slice-metal` (31), release runs `blend-release-6` and `metal-release-1`. `git checkout 6d19b0d && make signoff THREADS=8` rebuilds 1.3, applies the fix and signs off all three (`r14-rebuild-2`, `runs/rebuild14-1.rst`).
- **1.3**: commit 174759c, `clean-5` (`runs/clean-5.rst`), hand-off `handoff-6`. Write disable in the source, the 227 ps SRAM input limit, spares at both levels. Release runs `blend-release-5`, `slice-release-5`. `git checkout 174759c && make signoff THREADS=8`.
- **1.2**: commit 4c50bbc, `clean-4` (`runs/clean-4.rst`), hand-off `handoff-4`. The channel write disable as a functional ECO on the routed 1.1 top (`eco/write_disable.patch` of that commit). `git checkout 4c50bbc && make signoff THREADS=8` rebuilds 1.1, applies the ECO and signs off both.
- **1.1**: commit c84445e, `clean-3` (`runs/clean-3.rst`), hand-off `handoff-3`. A clock gate on every SRAM clock pin. `git checkout c84445e && make signoff THREADS=8`.
- **1.0**: commit 7b87c97, `clean-2` (`runs/clean-2.rst`), hand-off `handoff-2`. `git checkout 7b87c97 && make signoff THREADS=8`. Its limits lack the power goals of 1.1, which the lock check reports when later locked files stand beside it.
