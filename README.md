# Maroua-ROP

Maroua-ROP is the programmable blend engine of one render-output slice of a
mobile GPU, built in ASAP7 at 800 MHz and delivered to the chip as a hard
macro. Shaded quads arrive from the west and are blended into a 32x32 tile by
four copies of a small VLIW blend partition around a spine of tile banks, and
finished tiles stream out to the east. The design is specified in
`doc/plan.rst`, with `doc/interface.rst` for the ports, packets and
instruction set.

![Routed top level, four partition copies around the spine](doc/images/rop_slice.png)

## Targets

Figures from the runs named in the last column (`runs/runs.csv`, records in
`runs/`). Sign-off figures come from the rebuild from a clean checkout at
commit bc4b62e (`runs/clean-1.rst`). Figures that rest on the SRAMs'
typical-only timing view (derated 10%) are estimates.

| target | limit | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS, 26 checks | blend-signoff-5 |
| top sign-off | SIGNOFF PASS | OPEN: 26 checks pass, power and drop cannot run | slice-signoff-4 |
| setup at SS, 5% OCV, 40 ps uncertainty | at least 0 | partition +18.3 ps, top +103.0 ps (estimate) | blend-signoff-5, slice-signoff-4 |
| hold at FF | at least 0 | partition +7.8 ps, top +8.2 ps | blend-signoff-5, slice-signoff-4 |
| flat setup and hold across both levels | at least 0 | +33.3 ps at SS, +7.8 ps at FF | make check-flat, clean-1 |
| partition port budgets at the top | within budget | met at SS and FF | make check-budgets, clean-1 |
| quad rate, one-instruction program | at least 98 per 100 cycles | 100.00 | bench, workload |
| quad latency, accept to retire credit | at most 14 cycles | 13 | bench, workload |
| pixel rate at N = 2 and N = 3 | at least 95% of 4/N | 99.88% and 99.53% | bench, rate_n2 and rate_n3 |
| insertion delay, `clk` to any flop or SRAM | at most 600 ps | 477.3 ps at SS, 274.1 ps at FF | make check-clocks, clean-1 |
| skew, partition flop to top flop or SRAM | at most 100 ps | 82.2 ps at SS, 50.7 ps at FF | make check-clocks, clean-1 |
| SLVT cells | at most 32% | 9.6% partition, 11.6% top, 10.0% slice | make check-vt, clean-1 |
| hold buffers | under 10% of cell area | 2.46% partition, 4.00% top, 2.76% slice | make check-hold, clean-1 |
| static IR drop per rail | 0.5% partition, 2.0% top | partition 0.29%; top 1.73% VDD and 1.32% VSS (own check) | blend-signoff-5, slice-irfinal-2 |
| utilization | 54% partition, 54% top | 54.8% and 53.6% placed; 56.5% and 58.8% routed | floorplan check, clean-1 |
| scan chains | at most 1,100 flops | 4 x 1,084 a partition, 6 x 663 top | make check-scan, clean-1 |
| coverage | 90% lines and branches | 100% and 100% at both levels | ci-dry-2 |
| mutants | 85% of 30, 70% of 20 control | top 26 and 20, partition 29 and 20 | ci-dry-2 |

## Build and test

```
make test                      # what CI runs (.ci/run): bench, coverage, mutants, early sign-off,
                               # partition through global placement, equivalence, floorplan check
make model                     # Murphi models of the tag protocol and the dispatcher, outside CI
make LEVEL=rop_blend place     # synthesis, floorplan, grid, scan, placement of one level
make LEVEL=rop_blend finish    # clock tree, routing, final database, DEF and GDS
make own-checks                # the project's own checks on the final netlists
make signoff                   # every level to GDS, then the sign-off command and own checks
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

Not signed off. The partition passes sign-off (SIGNOFF PASS). The top is
SIGNOFF OPEN: it is routed with no router violation and passes 26 checks,
DRC and LVS among them, and its open items are listed in `signoff/pending`:

- Power and drop at the top cannot run. The top's locked limits give the
  256x64 SRAM a macro power, but that SRAM exists only inside the
  partitions, so the sign-off command refuses the power run. This is a
  limit that misstates the requirements, and it stays open until the limits
  change. `make check-ir` stands in for the drop: with each partition
  drawing its sign-off power, the SRAMs theirs and the top's cells their
  estimated power, the top's grid drops 1.73% on VDD and 1.32% on VSS
  against its 2.0% share. The top's power on the workload was not measured.
- The locked cell counts are twice the requirements' estimates (listed as a
  project row).

`make signoff` was run from a clean checkout of commit bc4b62e and exited 0
in 69 minutes (`runs/clean-1.rst`). The testbench gained two directed
sections after it, and its bench, coverage, mutants and gate-level checks
were repeated on them (`runs/signoff-bench-2.rst`), which also lists the
five mutants that still survive and why no test sees them. The RTL is
frozen at commit 98946f8 (see the specification, section RTL freeze).
