#!/usr/bin/env python3
"""Hand-off abstract of the slice: the flow's LEF with the obstructions the chip needs."""

import argparse
import sys

# The abstract writer obstructs every layer that holds a shape, M9 and the
# implant layers included, so the M9 power pins lie under an M9 obstruction.
# The chip routes to those pins and must keep its own wires off M1 to M7,
# where the slice routes, and off M8, where the slice's own straps run.
OBSTRUCTED = [f"M{index}" for index in range(1, 9)]
POWER_LAYER = "M9"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", default="rop_slice")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.lef) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL  hand-off LEF: {error}")
        return 2

    size = None
    pin = None
    use = {}
    layers = {}
    obs_start = obs_end = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (words[1], words[3])
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "USE" and pin:
            use[pin] = words[1]
        elif words[0] == "LAYER" and pin:
            layers.setdefault(pin, set()).add(words[1])
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words == ["OBS"]:
            obs_start = number
        elif words == ["END"] and obs_start is not None and obs_end is None:
            obs_end = number
    if size is None or obs_start is None or obs_end is None:
        print(f"FAIL  hand-off LEF: {args.lef} has no SIZE or no OBS section")
        return 1

    power = [name for name, kind in use.items() if kind in ("POWER", "GROUND")]
    wrong = [name for name in power if layers.get(name) != {POWER_LAYER}]
    if len(power) != 2 or wrong:
        print(f"FAIL  hand-off LEF: power pins {power}, not on {POWER_LAYER} alone: {wrong}")
        return 1
    stray = sorted(name for name, found in layers.items() if name not in power and found & {"M8", POWER_LAYER})
    if stray:
        print(f"FAIL  hand-off LEF: signal pins on M8 or M9: {stray[:5]}")
        return 1

    width, height = size
    obstruction = ["  OBS"]
    for layer in OBSTRUCTED:
        obstruction += [f"    LAYER {layer} ;", f"     RECT  0 0 {width} {height} ;"]
    obstruction.append("  END")
    text = lines[:obs_start] + obstruction + lines[obs_end + 1:]
    with open(args.out, "w") as handle:
        handle.write("\n".join(text) + "\n")
    signals = len(use) - len(power)
    print(f"{args.out}: {width} x {height} um, {signals} signal pins, power on {POWER_LAYER}, "
          f"obstructions on {OBSTRUCTED[0]} to {OBSTRUCTED[-1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
