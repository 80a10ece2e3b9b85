#!/usr/bin/env python3
"""Static drop of the routed top against its share of the IR limit.

Reads the log of `make LEVEL=rop_slice ir-final`, which analyses the top's
grid fed at the bumps, with each partition drawing its sign-off power, the
SRAMs the specification's power and the top's cells their estimated power.
The run's own lines give the supply and, for VDD and VSS, one worst drop.
"""

import argparse
import re
import sys

NETS = ("VDD", "VSS")
WORST = re.compile(r"^IR drop (VDD|VSS) ([0-9.]+) mV at ")
MACRO = re.compile(r"^macro power ([0-9.]+) mW at ([0-9.]+) V\s*$")


def read_log(path):
    drops = {}
    supply = None
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            match = MACRO.match(line)
            if match:
                supply = float(match.group(2))
                continue
            match = WORST.match(line)
            if match:
                if match.group(1) in drops:
                    raise ValueError(f"a second drop for {match.group(1)}: {line!r}")
                drops[match.group(1)] = float(match.group(2)) / 1000.0
    return drops, supply


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    try:
        drops, supply = read_log(args.log)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        print("IR CHECK FAIL")
        return 1
    missing = [net for net in NETS if net not in drops]
    if supply is None or missing:
        print(f"FAIL  {args.log} lacks the supply line or the drop of {' '.join(missing) or 'no net'}")
        print("IR CHECK FAIL")
        return 1

    faults = 0
    for net in NETS:
        pct = 100.0 * drops[net] / supply
        verdict = "ok" if pct <= args.limit_pct else "FAULT"
        faults += verdict == "FAULT"
        print(f"{verdict:5} {net} worst drop {1000 * drops[net]:.2f} mV, {pct:.2f}% of {supply:.2f} V "
              f"(limit {args.limit_pct:.1f}%)")
    print(f"IR CHECK {'PASS' if not faults else 'FAIL'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
