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
`runs/`), at commit dc12e75 unless noted. Figures that rest on the SRAMs'
typical-only timing view (derated 10%) are estimates.

| target | limit | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS, 27 checks | blend-signoff-4 |
| top sign-off | SIGNOFF PASS | OPEN: 26 checks pass, power and drop cannot run | slice-signoff-3 |
| setup at SS, 5% OCV, 40 ps uncertainty | at least 0 | partition +44.2 ps, top +122.6 ps (estimate) | blend-signoff-4, slice-signoff-3 |
| hold at FF | at least 0 | partition +9.3 ps, top +8.2 ps | blend-signoff-4, slice-signoff-3 |
| flat setup and hold across both levels | at least 0 | +41.6 ps at SS, +8.1 ps at FF; check fails on 16 unannotated nets | make check-flat on slice-signoff-3 |
| quad rate, one-instruction program | at least 98 per 100 cycles | 100.00 | bench, workload |
| quad latency, accept to retire credit | at most 14 cycles | 13 | bench, workload |
| pixel rate at N = 2 and N = 3 | at least 95% of 4/N | 99.88% and 99.53% | bench, rate_n2 and rate_n3 |
| insertion delay, `clk` to any flop or SRAM | at most 600 ps | 514.6 ps at SS, 294.0 ps at FF | make check-clocks on slice-signoff-3 |
| skew, partition flop to top flop or SRAM | at most 100 ps | 73.4 ps at SS, 42.1 ps at FF | make check-clocks on slice-signoff-3 |
| SLVT cells | at most 32% | 11.1% partition, 6.4% top, 10.1% slice | make check-vt on the final netlists |
| hold buffers | under 10% of cell area | 2.23% partition, 4.20% top, 2.62% slice | make check-hold on the final netlists |
| static IR drop per rail | 0.5% partition, 2.0% top | partition 0.29%; top 1.14% VDD and 1.52% VSS with SRAM power alone | blend-signoff-4, slice-ir-4 |
| utilization | 54% partition, 54% top | 54.7% and 53.5% placed; 56.3% and 59.3% routed | blend-place, slice-place-5, final runs |
| scan chains | at most 1,100 flops | 4 x 1,084 a partition, 6 x 663 top | make check-scan |
| coverage | 90% lines and branches | 100% and 100% at both levels | make bench |
| mutants | 26 of 30, 14 of 20 control | top 26 and 20, partition 28 and 20 | make bench |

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
  partitions, so the sign-off command refuses the power run. The drop with
  the SRAM power alone is within the top's share.
- Flat timing meets at both corners, but its check fails because the timer
  leaves each partition's four escaped `scan_out[k].net` nets without
  parasitics when it reads the partition's SPEF by path.
- The partition's port budgets are tighter than the top delivers on the scan
  ports (up to 217 ps), `tile_rd_data` (9.5 ps), `rst_n` (26.9 ps) and one
  hold budget (4.9 ps). Flat timing meets on those paths, so the budgets
  need widening and the partition signing off again.
- The locked cell counts are twice the requirements' estimates (listed as a
  project row).

The RTL is frozen at commit 98946f8 (see the specification, section RTL
freeze). A full rebuild from a clean checkout with `make signoff` has not
been recorded yet.
