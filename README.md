# Maroua-ROP

Maroua-ROP is the programmable blend engine of one render-output slice of a
mobile GPU, built in ASAP7 at 800 MHz and delivered to the chip as a hard
macro. Shaded quads arrive from the west and are blended into a 32x32 tile by
four copies of a small VLIW blend partition, and finished tiles stream out to
the east. The design is specified in `doc/plan.rst` (with `doc/interface.rst`
for the ports, packets and instruction set).

![Placed top level](doc/images/rop_slice.png)

## Targets

| target | limit | measured |
|---|---|---|
| clock | 1.25 ns (800 MHz) at SS, 0.63 V, 100 C, 5% OCV | not yet measured |
| flat setup and hold, both levels, extracted | met at SS and FF | not yet measured |
| quad rate, one-instruction program | at least 98 quads per 100 cycles | not yet measured |
| quad latency, accept to retire credit | at most 14 cycles | not yet measured |
| pixel rate at N = 2 and N = 3 | at least 95% of 4/N | not yet measured |
| insertion delay, `clk` to any flop or SRAM | at most 600 ps | not yet measured |
| skew, partition flop to top flop or SRAM | at most 100 ps | not yet measured |
| SLVT cells | at most 32% | not yet measured |
| hold buffers | under 10% of cell area | not yet measured |
| static IR drop per rail | 2.0% top, 0.5% partition | not yet measured |
| utilization | 54% partition, 54% top | not yet measured |
| port budgets | `frag_*` 560 ps, `kill_*` and `retire_*` 810 ps, `rsv_*` 500 ps | not yet measured |

## Build and test

```
make test       # the checks that CI runs
make model      # protocol models, outside CI
make synth      # synthesis of each level
make place      # floorplan, power grid, scan and placement
make signoff    # every level from a clean checkout to GDS, then sign-off
```

Build output goes under `build/`, which is never committed.

## Tools

The sign-off command `signoff` judges every level against the limits in
`signoff/`. The tools for synthesis, place and route, simulation and
equivalence, their versions and the step each one runs are listed in
`tools/README.rst`. The protocol models need the Murphi model checker
`rumur`, the reference model needs Python 3.11, Verilator builds the
testbench, and OpenROAD draws the layout pictures.

## Status

Not signed off. The specification and the design review are written. The
review's open findings (D1 to D3 in `doc/design_review.rst`) wait for the
first synthesis and placement of the top. RTL, testbench and flow are in
progress.

No figure has been measured yet. The measured column will name the commit
and run that each figure comes from.
