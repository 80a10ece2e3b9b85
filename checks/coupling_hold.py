#!/usr/bin/env python3
"""Hold at FF under the coupling bound, from the logs of make report-coupling."""

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^COUPLING BOUND (\w+) FF hold: nominal (-?[\d.]+) ps, factor 0 (-?[\d.]+) ps, "
                  r"late 2 and early 0 (-?[\d.]+) ps$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="output folder of make report-coupling")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()

    failed = False
    for mode in args.modes:
        path = Path(args.dir) / f"coupling_{mode}_FF.log"
        try:
            lines = [line for line in path.read_text().splitlines() if line.startswith("COUPLING BOUND")]
        except OSError:
            print(f"FAIL  missing log {path}")
            failed = True
            continue
        found = [LINE.match(line) for line in lines]
        if len(found) != 1 or not found[0] or found[0].group(1) != mode:
            print(f"FAIL  no single readable hold bound in {path}: {lines}")
            failed = True
            continue
        nominal, bound = float(found[0].group(2)), float(found[0].group(3))
        if bound < 0:
            print(f"FAULT {mode}: hold {bound:.1f} ps with the coupling left out (nominal {nominal:.1f} ps)")
            failed = True
        else:
            print(f"{mode}: hold {bound:.1f} ps with the coupling left out (nominal {nominal:.1f} ps)")
    print(f"COUPLING HOLD {'FAIL' if failed else 'PASS'} (at least 0 at every endpoint at FF)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
