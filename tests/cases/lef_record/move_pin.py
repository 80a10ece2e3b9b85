#!/usr/bin/env python3
"""Copy of a LEF with the shapes of one pin moved."""

import argparse
import sys
from decimal import Decimal


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--dy", required=True, type=Decimal, help="microns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.lef) as handle:
        lines = handle.read().splitlines()
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", args.pin]:
            inside = True
        elif words[:2] == ["END", args.pin]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (Decimal(word) for word in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = f"{indent}RECT  {x0} {y0 + args.dy} {x1} {y1 + args.dy} ;"
            moved += 1
    if not moved:
        print(f"no shape of pin {args.pin} in {args.lef}")
        return 1

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.out}: {moved} shapes of {args.pin} moved by {args.dy} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
