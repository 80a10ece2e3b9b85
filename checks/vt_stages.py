#!/usr/bin/env python3
"""SLVT share of one level at each stage, and the cells that change only their Vt between stages."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from netlist import read_instances

CAP_PCT = 32.0
PLAN_PCT = 25.0
FLAVOR = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPEED = {"R": 0, "L": 1, "SL": 2}


def flavored(path, level):
    """Logic cells by instance name: (footprint, flavor)"""
    cells = {}
    for name, master in read_instances(str(path), level):
        found = FLAVOR.match(master)
        if found and not PHYSICAL.match(master):
            cells[name] = (found.group(1), found.group(2))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--build", required=True)
    parser.add_argument("--stages", nargs="+", default=["synth", "floorplan", "global_place", "place", "cts", "route", "final"])
    args = parser.parse_args()

    print(f"{'stage':14s} {'cells':>7s} {'SLVT':>6s} {'SLVT %':>7s} {'to slower':>10s} {'to faster':>10s} {'resized':>8s}")
    failed = False
    before = None
    for stage in args.stages:
        path = Path(args.build) / f"{stage}.v"
        try:
            cells = flavored(path, args.level)
        except OSError:
            print(f"FAIL  missing netlist {path}")
            return 2
        except ValueError as error:
            print(f"FAIL  {error}")
            return 2
        if not cells:
            print(f"FAIL  no flavored cells in {path}")
            return 2

        flavors = Counter(flavor for _, flavor in cells.values())
        percent = 100.0 * flavors["SL"] / len(cells)
        failed |= percent > CAP_PCT
        moves = Counter()
        if before is not None:
            for name, (footprint, flavor) in cells.items():
                if name not in before:
                    continue
                old_footprint, old_flavor = before[name]
                if old_footprint != footprint:
                    moves["resized"] += 1
                elif SPEED[flavor] < SPEED[old_flavor]:
                    moves["slower"] += 1
                elif SPEED[flavor] > SPEED[old_flavor]:
                    moves["faster"] += 1
        shown = [f"{moves[key]:>{width}d}" if before is not None else f"{'-':>{width}s}"
                 for key, width in (("slower", 10), ("faster", 10), ("resized", 8))]
        note = "  over the plan" if percent > PLAN_PCT else ""
        print(f"{stage:14s} {len(cells):7d} {flavors['SL']:6d} {percent:7.1f} {' '.join(shown)}{note}")
        before = cells

    print(f"VT STAGES {'FAIL' if failed else 'PASS'} (SLVT at most {CAP_PCT:.0f}% at every stage, planned {PLAN_PCT:.0f}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
