#!/usr/bin/env python3
"""Sign-off feed points for the chip's bumps: every M9 strap of a pad's rail
that runs under the pad is fed along the whole pad, one 2 um point every 2 um."""
import argparse
import re
import sys


def straps(def_path):
    """{net: [(x_center_um, width_um), ...]} of the vertical M9 straps."""
    text = open(def_path).read()
    start, end = text.find("\nSPECIALNETS"), text.find("\nEND SPECIALNETS")
    if start < 0 or end < 0:
        sys.exit(f"{def_path}: no SPECIALNETS section")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    found = {}
    net = None
    for line in text[start:end].splitlines():
        if head := re.match(r"\s*- (\S+)", line):
            net = head[1]
        shape = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
        if shape and net:
            width, x1, _, x2, _ = shape.groups()
            if x2 in ("*", x1):
                found.setdefault(net, set()).add((int(x1) / units, int(width) / units))
    return {name: sorted(values) for name, values in found.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pad", type=float, required=True, help="pad edge, um")
    parser.add_argument("--step", type=float, default=2.0)
    parser.add_argument("--rows", required=True, help="pad centres in y, um")
    parser.add_argument("--columns", action="append", required=True, help="NET:x1,x2,... pad centres in x, um")
    args = parser.parse_args()

    found = straps(args.def_path)
    rows = [float(value) for value in args.rows.split(",")]
    half = args.pad / 2
    count = int(round(args.pad / args.step))
    print("[power.sources]")
    for column in args.columns:
        net, values = column.split(":")
        if net not in found:
            sys.exit(f"no M9 strap of {net} in {args.def_path}")
        points = []
        for pad_x in (float(value) for value in values.split(",")):
            under = [x for x, _ in found[net] if abs(x - pad_x) < half]
            if not under:
                sys.exit(f"no M9 strap of {net} lies under the pad at x = {pad_x}")
            for pad_y in rows:
                for x in under:
                    for index in range(count):
                        y = pad_y - half + args.step / 2 + index * args.step
                        points.append(f'["M9", {x:.3f}, {y:.3f}]')
        print(f"{net} = [")
        for index in range(0, len(points), 4):
            print("  " + ", ".join(points[index:index + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
