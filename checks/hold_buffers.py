#!/usr/bin/env python3
"""Area of the hold buffers against the standard cell area of each level."""

import argparse
import glob
import os
import re
import sys

from settings import level_target
from netlist import read_instances, read_lef_sizes

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# The hold repair names each buffer it adds hold<N>, and later repairs keep
# the name when they resize one. Nothing else in the flow uses that name.
HOLD_NAME = re.compile(r"^hold\d+$")


def areas(instances, sizes):
    cells = 0.0
    hold = 0.0
    count = 0
    missing = set()
    for name, master in instances:
        if PHYSICAL.match(master) or not STANDARD_CELL.search(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        cells += width * height
        if HOLD_NAME.match(name):
            hold += width * height
            count += 1
    return cells, hold, count, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--outline", default="base", choices=["base", "compact"])
    parser.add_argument("--block", default="build/rop_blend/final.v", help="partition netlist or DEF")
    parser.add_argument("--top", default="build/rop_slice/final.v", help="top netlist or DEF")
    args = parser.parse_args()
    try:
        limit = level_target(args.outline, "hold_buffer_percent")
    except KeyError as error:
        print(f"FAIL  {error.args[0]}")
        return 2

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    sizes = read_lef_sizes(sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef"))))
    if not sizes:
        print("FAIL  no cell LEF found under FLOW_HOME")
        return 2

    try:
        levels = [("rop_blend", read_instances(args.block, "rop_blend")),
                  ("rop_slice", read_instances(args.top, "rop_slice"))]
    except OSError as error:
        print(f"FAIL  missing netlist: {error.filename}")
        return 2
    except ValueError as error:
        print(f"FAIL  {error}")
        return 2

    failed = False
    copies = sum(1 for _, master in levels[1][1] if master == "rop_blend")
    totals = [0.0, 0.0, 0]
    print(f"{'level':24s} {'cell um2':>10s} {'hold um2':>10s} {'buffers':>8s} {'hold %':>7s}")
    for level, instances in levels:
        cells, hold, count, missing = areas(instances, sizes)
        if missing:
            print(f"FAULT {level}: no LEF size for {' '.join(sorted(missing)[:4])}")
            failed = True
        weight = copies if level == "rop_blend" else 1
        totals = [totals[0] + weight * cells, totals[1] + weight * hold, totals[2] + weight * count]
        percent = 100.0 * hold / cells if cells else 100.0
        failed |= percent >= limit
        print(f"{level:24s} {cells:10.1f} {hold:10.1f} {count:8d} {percent:7.2f}")
    percent = 100.0 * totals[1] / totals[0] if totals[0] else 100.0
    failed |= percent >= limit or copies != 4
    print(f"{f'slice ({copies} partitions)':24s} {totals[0]:10.1f} {totals[1]:10.1f} {totals[2]:8d} {percent:7.2f}")
    print(f"HOLD CHECK {'FAIL' if failed else 'PASS'} (hold buffers under {limit:.0f}% of cell area)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
