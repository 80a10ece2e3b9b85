# Maroua-ROP

Maroua-ROP is the programmable blend engine of one render-output slice of a
mobile GPU, built in ASAP7 and delivered to the chip as a hard macro. Shaded
quads arrive from the west and are blended into a 32x32 tile by four copies
of a small VLIW blend partition (`rop_blend`) around a spine of tile banks
in the top level (`rop_slice`), and finished tiles stream out to the east.
Release 2.0 is the 900 MHz grade (1.111 ns) and a drop-in for the 800 MHz
part of release 1.4, with the same function, pins, outline and floorplan.
Release 2.2 builds the same part and its compact derivative with two port
faults of the top mended.
The design is specified in `doc/plan.rst`, the ports, packets and
instruction set in `doc/interface.rst`, and the chip team's notes are in
`doc/integration.rst`.

![Routed slice: four partition copies around the spine of tile banks and color queues, pins on the west and east edges](doc/images/rop_slice.png)

## Targets

The limits stand in `signoff/`, and every figure names its run
(`runs/runs.csv`, records in `runs/`). Timing through an SRAM and every
power and drop figure rest on the SRAMs' typical-only views and are
estimates.

| target | limit | 2.2 (base) | 2.2 (compact) |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 28 checks |
| top sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks |
| setup at SS, 5% OCV, 40 ps uncertainty | at least 0 | partition +6.6 ps, top +0.5 ps, estimate | partition +29.9 ps, top +11.5 ps, estimate |
| hold at FF | at least 0 | partition +7.5 ps, top +12.5 ps | partition +8.1 ps, top +9.7 ps |
| flat setup and hold, both modes (make check-flat) | at least 0 | +11.7 ps at SS, +7.4 ps at FF | +31.2 ps at SS, +8.1 ps at FF |
| flat hold at FF, coupling left out (make check-coupling) | at least 0 everywhere, both modes | +4.0 ps | +3.9 ps |
| partition port budgets at the top (make check-budgets) | within budget | met at SS and FF | met at SS and FF |
| top port budgets | 560 ps fragment, 810 ps kill and retire, 500 ps resolve, 555.5 ps reset and scan | met (sign-off) | met (sign-off) |
| SRAM input transition at SS, 24 SRAMs | at most 227 ps | 124.9 ps | 126.0 ps |
| power on the workload at TT | 15 mW partition, 130 mW slice | 14.00 mW, 120.01 mW, estimate | 13.96 mW, 120.04 mW, estimate |
| quad rate, one-instruction program | at least 98 per 100 cycles | 100.00 | 100.00 |
| quad latency, accept to retire credit | at most 14 cycles | 13 | 13 |
| pixel rate at N = 2 and N = 3 | at least 95% of 4/N | 99.81%, 99.71% | 99.81%, 99.71% |
| program timing without contention | the interface's write and credit edges | exact for 44 quads of 22 programs, and 61 quads at one position (same_position) | as base |
| insertion delay, `clk` to any flop or SRAM (make check-clocks) | at most 600 ps | 533.5 ps at SS, 307.2 ps at FF | 536.6 ps at SS, 313.9 ps at FF |
| skew, partition flop to top flop or SRAM | at most 100 ps | 56.4 ps at SS, 49.5 ps at FF | 67.0 ps at SS, 45.6 ps at FF |
| SLVT cells (make check-vt) | at most 32% | partition 18.5%, top 8.6%, slice 16.8% | partition 19.8%, top 9.6%, slice 18.1% |
| hold buffers (make check-hold) | under 10% of cell area | partition 2.53%, top 7.14% | partition 2.87%, top 7.16% |
| static IR drop per rail | 0.5% partition, 2.0% top | 0.144%, 1.08%, estimate | 0.112%, 1.25%, estimate |
| floorplan, spares, scan (floorplan check, make check-scan) | the specification's | pass | pass |
| coverage | 90% lines and branches | 100% at both levels | 100% at both levels |
| mutants | 85% of 30, 70% of 20 control | partition 30 and 20, top 27 and 20 | as base |
| cells, synthesized | about 110,000 (24,000 a partition, 14,000 top) | 4 x 25,141 + 14,338 = 114,902 | the same netlists |
| cells, placed and routed | none | 4 x 29,702 + 23,980 = 142,788 | 4 x 30,159 + 23,822 = 144,458 |
| SRAMs | 24 | 24 (3 a partition, 12 in the spine) | 24 |
| die area | top 52,364 um2, partition 9,817 um2; compact 46,025 and 8,400 um2 | 52,364 um2, partition 9,816 um2 | 45,917 um2, partition 8,355 um2 |
| abstract | 2.0: the LEF of 1.4; compact: its own record | not run on 2.2 | not run on 2.2 |

Every figure is from the closing run `clean-11` (`runs/clean-11.rst`) unless
the row names a make target that it ran there.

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
make digest-check            # the routed top against eco/rop_slice_2.2.digest.json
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

Release 2.2 mends two port faults of the top's RTL in both outlines: quads
at one tile position now issue 12 edges apart, and `frag_ready`, `rsv_valid`
and `retire_credit` are 0 at the edge that resets the logic behind them
(`runs/ports22-1.rst`). `make signoff THREADS=8 SIGNOFF_ARGS=--record` on a
fresh clone of ec40c9f with empty build and home folders and the lock beside
it (`clean-11`, 116 minutes) gave SIGNOFF PASS for `rop_blend` (28),
`rop_slice` (29), `rop_blend_compact` (28) and `rop_slice_compact` (29), and
every own check passed at both outlines. A CI dry run of ec40c9f passed 8
steps in 16.4 minutes (`ci-dry-17`). The hand-off of either outline, its
check and the release runs were not run on 2.2, so 2.2 is signed off but not
handed off, and 2.0 stays the released part.

## Releases

An earlier release is rebuilt without the current locked files beside the
checkout, so that sign-off judges it against its own limits. With the 2.0
lock beside it, the lock check reports the new period and macro power.

- **2.2** (both outlines, signed off, not handed off): closing run `clean-11` at ec40c9f. Both routed tops equal to `eco/rop_slice_2.2.digest.json` and `eco/rop_slice_compact_2.2.digest.json` in a second build (`rebuild22-1`). The first run with the port fixes, `clean-10` at b83fa06, passed sign-off at all four levels but missed four own checks (`runs/clean-10.rst`).
- **2.1** (compact, not released; built without the port fixes): closing run `clean-9` at 5377ca7; DRC seeds 1 to 5 passed on both compact layouts (`blend-compact-drc-1` to `-5`, `slice-compact-drc-1` to `-5`); a second build of the compact top equal to `eco/rop_slice_compact_2.1.digest.json` (`rebuild21-2`); the 2.0 top equal to its digest in `clean-9`. The digests of 2.0 and of this build run with `make digest-check` at 8671c63, whose RTL builds them.
- **2.0**, 900 MHz: commit 095de30, `clean-8`. `CLEAR_MODE` in the source, kill and retire port registers in the west strip, a 20 ps closure margin, a 20 ps coupling hold margin on the ingress paths, 555.5 ps reset and scan budgets, hold trim on the kill inputs. Later commits touch only run records (`runs/signoff.csv` among them), the digest, the tools list, documents and pictures. Passed after `clean-8`: DRC seeds 1 to 5 (`blend-drc-13` to `blend-drc-17`, `slice-drc-13` to `slice-drc-17`), a rebuild from 143639a, whose build inputs are those of 095de30, equal to the digest (`rebuild20-2`), the hand-off check (`handoff-9`, LEF equal to 1.4's record, ports within 2.1 ps of flat timing), the release runs at 143639a with 29 and 30 checks (`blend-release-8`, `slice-release-8`) and a CI dry run of 143639a, 7 steps in 409 s (`ci-dry-15`). The first closing run, `clean-7` at 764f65e (`runs/clean-7.rst`), had no hold trim and passed the same follow-ups (`blend-drc-8` to `blend-drc-12`, `slice-drc-8` to `slice-drc-12`, `rebuild20-1`, `handoff-8`, `blend-release-7`, `slice-release-7`) and a CI dry run, 7 steps in 414 s (`ci-dry-14`).
- **1.4**, 800 MHz: commit ea9c41d, `clean-6` (`runs/clean-6.rst`), hand-off `handoff-7`. `CLEAR_MODE` at index 4 as a metal-only fix on the routed 1.3 top, on thirteen spares, M1 to M4 and V1 to V3. SIGNOFF PASS for `rop_blend` (28), `rop_slice` (29) and `rop_slice-metal` (31), release runs `blend-release-6` and `metal-release-1`. `git checkout 6d19b0d && make signoff THREADS=8` rebuilds 1.3, applies the fix and signs off all three (`r14-rebuild-2`, `runs/rebuild14-1.rst`).
- **1.3**: commit 174759c, `clean-5` (`runs/clean-5.rst`), hand-off `handoff-6`. Write disable in the source, the 227 ps SRAM input limit, spares at both levels. Release runs `blend-release-5`, `slice-release-5`. `git checkout 174759c && make signoff THREADS=8`.
- **1.2**: commit 4c50bbc, `clean-4` (`runs/clean-4.rst`), hand-off `handoff-4`. The channel write disable as a functional ECO on the routed 1.1 top (`eco/write_disable.patch` of that commit). `git checkout 4c50bbc && make signoff THREADS=8` rebuilds 1.1, applies the ECO and signs off both.
- **1.1**: commit c84445e, `clean-3` (`runs/clean-3.rst`), hand-off `handoff-3`. A clock gate on every SRAM clock pin. `git checkout c84445e && make signoff THREADS=8`.
- **1.0**: commit 7b87c97, `clean-2` (`runs/clean-2.rst`), hand-off `handoff-2`. `git checkout 7b87c97 && make signoff THREADS=8`. Its limits lack the power goals of 1.1, which the lock check reports when later locked files stand beside it.
