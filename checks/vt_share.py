#!/usr/bin/env python3
"""SLVT share of the standard cells of each level and of the whole slice."""

import argparse
import re
import sys
from collections import Counter

from settings import level_target
from netlist import read_instances

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(instances):
    """Cells of each flavor. Taps, fill and decaps have a flavor but no logic, so they are left out."""
    flavors = Counter()
    for _, master in instances:
        found = FLAVOR.search(master)
        if found and not PHYSICAL.match(master):
            flavors[found.group(1)] += 1
    return flavors


def share(flavors):
    total = sum(flavors.values())
    return 100.0 * flavors["SL"] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--outline", default="base", choices=["base", "compact"])
    parser.add_argument("--block", default="build/rop_blend/final.v", help="partition netlist or DEF")
    parser.add_argument("--top", default="build/rop_slice/final.v", help="top netlist or DEF")
    args = parser.parse_args()
    try:
        limit = level_target(args.outline, "slvt_percent_cap")
    except KeyError as error:
        print(f"FAIL  {error.args[0]}")
        return 2

    try:
        block = read_instances(args.block, "rop_blend")
        top = read_instances(args.top, "rop_slice")
    except OSError as error:
        print(f"FAIL  missing netlist: {error.filename}")
        return 2
    except ValueError as error:
        print(f"FAIL  {error}")
        return 2

    copies = sum(1 for _, master in top if master == "rop_blend")
    levels = {"rop_blend": count(block), "rop_slice": count(top)}
    slice_total = levels["rop_slice"] + Counter({key: value * copies for key, value in levels["rop_blend"].items()})
    rows = [("rop_blend", levels["rop_blend"]), ("rop_slice (own)", levels["rop_slice"]),
            (f"slice ({copies} partitions)", slice_total)]

    failed = copies != 4
    print(f"{'level':24s} {'cells':>7s} {'RVT':>7s} {'LVT':>7s} {'SLVT':>7s} {'SLVT %':>7s}")
    for name, flavors in rows:
        percent = share(flavors)
        failed |= percent > limit or not flavors
        print(f"{name:24s} {sum(flavors.values()):7d} {flavors['R']:7d} {flavors['L']:7d} {flavors['SL']:7d} {percent:7.1f}")
    if copies != 4:
        print(f"FAULT the top holds {copies} partitions, expected 4")
    print(f"VT CHECK {'FAIL' if failed else 'PASS'} (SLVT at most {limit:.0f}% of cells)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
